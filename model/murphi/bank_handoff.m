-- Parameter bank hand-off

-- Latent numbers wrap at TAGS, which is above the number of records that the
-- banks and the skid buffer can hold.
const
  ADDRESSES: 2;
  TAGS: 8;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  ARRAY_DEPTH: 2;
  RETIRE_DEPTH: 2;
  MAX_MISSES: 2;

type
  address_t: 0..ADDRESSES - 1;
  group_t: 0..3;
  bank_t: 0..1;
  tag_t: 0..TAGS - 1;

  location_t: record
    group: group_t;
    address: address_t;
  end;

  cell_t: record
    held: boolean;
    tag: tag_t;
    last: boolean;
  end;

  link_record_t: record
    tag: tag_t;
    last: boolean;
  end;

  record_t: record
    location: location_t;
    tag: tag_t;
  end;

  pass_t: record
    epoch: boolean;
    location: location_t;
    tag: tag_t;
  end;

  retire_t: record
    location: location_t;
    tag: tag_t;
  end;

var
  -- link writer
  link_tag: tag_t;
  skid: array [0..SKID_DEPTH - 1] of link_record_t;
  skid_count: 0..SKID_DEPTH;

  -- banks and pointers
  cells: array [bank_t] of array [address_t] of cell_t;
  bank_end: array [bank_t] of address_t;
  write_pointer: location_t;
  read_pointer: location_t;
  release_pointer: location_t;

  -- read in flight and record queue
  read_valid: boolean;
  read_record: record_t;
  queue: array [0..QUEUE_DEPTH - 1] of record_t;
  queue_count: 0..QUEUE_DEPTH;

  -- front end
  front_epoch: boolean;
  stage_valid: boolean;
  stage: record_t;

  -- passes between broadcast and compare
  passes: array [0..ARRAY_DEPTH - 1] of pass_t;
  pass_count: 0..ARRAY_DEPTH;

  -- decoder
  decoder_epoch: boolean;
  expected: tag_t;
  misses: 0..MAX_MISSES;
  miss_valid: boolean;
  miss_location: location_t;
  retires: array [0..RETIRE_DEPTH - 1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;

function bank_of(l: location_t): bank_t;
begin
  return l.group % 2;
end;

function step(l: location_t; last: boolean): location_t;
var
  n: location_t;
begin
  if last then
    n.group := (l.group + 1) % 4;
    n.address := 0;
  else
    n.group := l.group;
    n.address := l.address + 1;
  endif;
  return n;
end;

function write_permitted(): boolean;
var
  distance: 0..3;
begin
  distance := (write_pointer.group + 4 - release_pointer.group) % 4;
  if distance <= 1 then
    return true;
  endif;
  if distance = 2 then
    if write_pointer.address < release_pointer.address then
      return true;
    endif;
    -- The writer reaches address ar of the new group only after the release
    -- pointer has left the old one, so this clause is never the one that
    -- permits a write.
    if write_pointer.address > bank_end[bank_of(release_pointer)] then
      error "end-address clause decided a write";
      return true;
    endif;
  endif;
  return false;
end;

function in_flight(): tag_t;
begin
  return (link_tag + TAGS - expected) % TAGS;
end;

procedure clear_queue();
begin
  for i: 0..QUEUE_DEPTH - 1 do
    undefine queue[i];
  endfor;
  queue_count := 0;
  read_valid := false;
  undefine read_record;
end;

startstate "reset"
begin
  link_tag := 0;
  undefine skid;
  skid_count := 0;

  for b: bank_t do
    for a: address_t do
      cells[b][a].held := false;
      undefine cells[b][a].tag;
      undefine cells[b][a].last;
    endfor;
  endfor;
  undefine bank_end;
  write_pointer.group := 0;
  write_pointer.address := 0;
  read_pointer := write_pointer;
  release_pointer := write_pointer;

  undefine queue;
  clear_queue();

  front_epoch := false;
  stage_valid := false;
  undefine stage;

  undefine passes;
  pass_count := 0;

  decoder_epoch := false;
  expected := 0;
  misses := 0;
  miss_valid := false;
  undefine miss_location;
  undefine retires;
  retire_count := 0;
end;

-- Link

ruleset last: boolean do
  rule "link sends a record"
    skid_count < SKID_DEPTH & in_flight() < TAGS - 1
  ==>
  begin
    skid[skid_count].tag := link_tag;
    skid[skid_count].last := last;
    skid_count := skid_count + 1;
    link_tag := (link_tag + 1) % TAGS;
  end;
endruleset;

-- Buffer, one cycle of both banks

rule "buffer cycle"
  read_valid
  | (queue_count < QUEUE_DEPTH & read_pointer != write_pointer)
  | (skid_count > 0 & write_permitted())
==>
var
  writing: boolean;
  reading: boolean;
  forwarding: boolean;
  last: boolean;
  cell: cell_t;
begin
  -- land the read of the previous cycle
  if read_valid then
    queue[queue_count] := read_record;
    queue_count := queue_count + 1;
    read_valid := false;
    undefine read_record;
  endif;

  -- arbitrate, the read goes first
  writing := skid_count > 0 & write_permitted();
  if writing then
    last := skid[0].last | write_pointer.address = ADDRESSES - 1;
  endif;
  reading := queue_count < QUEUE_DEPTH & (read_pointer != write_pointer | writing);
  forwarding := reading & read_pointer = write_pointer;
  if reading & !forwarding & bank_of(read_pointer) = bank_of(write_pointer) then
    cover "a write waits for a read on its bank" true;
    cover "a write waits for a read of the older group in its bank"
      read_pointer.group != write_pointer.group;
    writing := false;
  endif;
  cover "a read is forwarded from the write" forwarding;

  -- read or forward
  if reading then
    read_valid := true;
    read_record.location := read_pointer;
    if forwarding then
      read_record.tag := skid[0].tag;
      read_pointer := step(read_pointer, last);
    else
      cell := cells[bank_of(read_pointer)][read_pointer.address];
      if !cell.held then
        error "read of an unwritten record";
      endif;
      read_record.tag := cell.tag;
      read_pointer := step(read_pointer, cell.last);
    endif;
  endif;

  -- write
  if writing then
    cover "a write lands in a bank whose previous group still drains"
      (write_pointer.group + 4 - release_pointer.group) % 4 = 2;
    if cells[bank_of(write_pointer)][write_pointer.address].held then
      error "record overwritten before its latent retired";
    endif;
    cells[bank_of(write_pointer)][write_pointer.address].held := true;
    cells[bank_of(write_pointer)][write_pointer.address].tag := skid[0].tag;
    cells[bank_of(write_pointer)][write_pointer.address].last := last;
    if last then
      bank_end[bank_of(write_pointer)] := write_pointer.address;
    endif;
    write_pointer := step(write_pointer, last);
    for i: 0..SKID_DEPTH - 2 do
      skid[i] := skid[i + 1];
    endfor;
    undefine skid[SKID_DEPTH - 1];
    skid_count := skid_count - 1;
  endif;
end;

rule "buffer releases a record"
  retire_count > 0
==>
var
  cell: cell_t;
begin
  if release_pointer = write_pointer then
    error "retire with no record held";
  endif;
  if release_pointer = read_pointer then
    error "retire of a record not yet read";
  endif;
  if retires[0].location != release_pointer then
    error "retire out of order";
  endif;
  cell := cells[bank_of(release_pointer)][release_pointer.address];
  if !cell.held | cell.tag != retires[0].tag then
    error "retire of another latent's record";
  endif;

  cells[bank_of(release_pointer)][release_pointer.address].held := false;
  undefine cells[bank_of(release_pointer)][release_pointer.address].tag;
  undefine cells[bank_of(release_pointer)][release_pointer.address].last;
  release_pointer := step(release_pointer, cell.last);

  for i: 0..RETIRE_DEPTH - 2 do
    retires[i] := retires[i + 1];
  endfor;
  undefine retires[RETIRE_DEPTH - 1];
  retire_count := retire_count - 1;
end;

-- Front end

rule "front end takes a record"
  queue_count > 0 & !stage_valid
==>
begin
  stage := queue[0];
  stage_valid := true;
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

rule "front end issues a pass"
  stage_valid & pass_count < ARRAY_DEPTH
==>
begin
  passes[pass_count].epoch := front_epoch;
  passes[pass_count].location := stage.location;
  passes[pass_count].tag := stage.tag;
  pass_count := pass_count + 1;
  stage_valid := false;
  undefine stage;
end;

-- The rewind reaches the buffer in the cycle that the front end acts on the
-- miss, so the two are one step here.
rule "front end acts on a miss"
  miss_valid
==>
var
  cell: cell_t;
begin
  cell := cells[bank_of(miss_location)][miss_location.address];
  if !cell.held then
    error "rewind to a record that is not held";
  endif;
  cover "a rewind into the bank that the writer fills"
    bank_of(miss_location) = bank_of(write_pointer)
    & miss_location.group != write_pointer.group;
  read_pointer := miss_location;
  clear_queue();
  stage_valid := false;
  undefine stage;
  front_epoch := !front_epoch;
  miss_valid := false;
  undefine miss_location;
end;

-- Decoder

rule "decoder drops an old pass"
  pass_count > 0 & passes[0].epoch != decoder_epoch
==>
begin
  for i: 0..ARRAY_DEPTH - 2 do
    passes[i] := passes[i + 1];
  endfor;
  undefine passes[ARRAY_DEPTH - 1];
  pass_count := pass_count - 1;
end;

ruleset hit: boolean do
  rule "decoder judges a pass"
    pass_count > 0 & passes[0].epoch = decoder_epoch
    & (hit -> retire_count < RETIRE_DEPTH)
    & (!hit -> misses < MAX_MISSES)
  ==>
  begin
    if passes[0].tag != expected then
      error "pass of the wrong latent";
    endif;

    if hit then
      retires[retire_count].location := passes[0].location;
      retires[retire_count].tag := passes[0].tag;
      retire_count := retire_count + 1;
      expected := (expected + 1) % TAGS;
      misses := 0;
    else
      if miss_valid then
        error "miss before the previous one was acted on";
      endif;
      cover "a second miss of one latent" misses = 1;
      miss_valid := true;
      miss_location := passes[0].location;
      decoder_epoch := !decoder_epoch;
      misses := misses + 1;
    endif;

    for i: 0..ARRAY_DEPTH - 2 do
      passes[i] := passes[i + 1];
    endfor;
    undefine passes[ARRAY_DEPTH - 1];
    pass_count := pass_count - 1;
  end;
endruleset;

-- Properties

invariant "records in flight fit the banks and the skid buffer"
  in_flight() <= 2 * ADDRESSES + SKID_DEPTH;

liveness "every record written can retire"
  release_pointer = write_pointer & skid_count = 0;
