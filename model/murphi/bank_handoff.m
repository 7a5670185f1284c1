-- Parameter bank hand-off

-- Latent numbers wrap at TAGS, which is above the number of records that the
-- banks and the skid buffer can hold. A position is a bank address with one
-- wrap bit above it, so a full bank and an empty one differ.
const
  ADDRESSES: 2;
  POSITIONS: 4;
  ENDS: 1;
  TAGS: 8;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  ARRAY_DEPTH: 2;
  RETIRE_DEPTH: 2;
  MAX_MISSES: 2;

type
  address_t: 0..ADDRESSES - 1;
  position_t: 0..POSITIONS - 1;
  count_t: 0..ADDRESSES - 1;
  bank_t: 0..1;
  tag_t: 0..TAGS - 1;
  slot_t: 0..ENDS - 1;

  -- the reader's whole state: its bank and the next position in each bank
  location_t: record
    bank: bank_t;
    position: array [bank_t] of position_t;
  end;

  -- A held cell keeps the state of W before its write, which P must have
  -- when it reads the record, and whether it ends its group. The buffer
  -- itself keeps no flag beside the address: that is the end queues' work,
  -- and the cell's flag only checks them.
  cell_t: record
    held: boolean;
    tag: tag_t;
    last: boolean;
    location: location_t;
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

  -- Each bank's end queue: the addresses of the last records of its groups
  -- that are written and not released, oldest at the head
  ends: array [bank_t] of array [slot_t] of address_t;
  end_valid: array [bank_t] of array [slot_t] of boolean;
  end_head: array [bank_t] of slot_t;
  end_tail: array [bank_t] of slot_t;
  write_pointer: location_t;
  write_count: count_t;
  read_pointer: location_t;
  release_pointer: location_t;

  -- read in flight and record queue, and the latent whose record P must read next
  read_next: tag_t;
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

function address_of(p: position_t): address_t;
begin
  return p % ADDRESSES;
end;

function here(l: location_t): address_t;
begin
  return address_of(l.position[l.bank]);
end;

-- Step past the record at l, to the other bank after a group's last record.
procedure advance(var l: location_t; last: boolean);
begin
  l.position[l.bank] := (l.position[l.bank] + 1) % POSITIONS;
  if last then
    l.bank := 1 - l.bank;
  endif;
end;

function occupancy(b: bank_t): position_t;
begin
  return (write_pointer.position[b] + POSITIONS - release_pointer.position[b]) % POSITIONS;
end;

-- The writer waits while its bank holds as many records as it has addresses,
-- and with a group's last record while every slot of its bank's end queue is
-- valid.
function write_permitted(last: boolean): boolean;
begin
  return occupancy(write_pointer.bank) < ADDRESSES
         & !(last & end_valid[write_pointer.bank][end_tail[write_pointer.bank]]);
end;

-- The next record to write closes its group on its flag or when it fills a
-- bank.
function write_last(): boolean;
begin
  return skid[0].last | write_count = ADDRESSES - 1;
end;

-- P's group end: any valid slot of the bank holds P's address. The written
-- records of a bank have distinct addresses, so only P's own can match.
function end_at_read(b: bank_t; a: address_t): boolean;
begin
  return exists s: slot_t do end_valid[b][s] & ends[b][s] = a endexists;
end;

-- R's group end: the head slot holds R's address.
function end_at_release(b: bank_t; a: address_t): boolean;
begin
  return end_valid[b][end_head[b]] & ends[b][end_head[b]] = a;
end;

-- The reader is at the writer's record when both are in one bank at one
-- position. In the other bank the reader's position is never the writer's.
function stored(): boolean;
begin
  return read_pointer.bank != write_pointer.bank
         | read_pointer.position[read_pointer.bank] != write_pointer.position[read_pointer.bank];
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
      undefine cells[b][a].location;
    endfor;
  endfor;
  write_pointer.bank := 0;
  for b: bank_t do
    write_pointer.position[b] := 0;
    -- The RTL's slot addresses have no reset: any value, here 0, must be
    -- passed over while its slot is not valid.
    for s: slot_t do
      ends[b][s] := 0;
      end_valid[b][s] := false;
    endfor;
    end_head[b] := 0;
    end_tail[b] := 0;
  endfor;
  write_count := 0;
  read_pointer := write_pointer;
  release_pointer := write_pointer;
  read_next := 0;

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
  | (queue_count < QUEUE_DEPTH & stored())
  | (skid_count > 0 & write_permitted(write_last()))
==>
var
  writing: boolean;
  reading: boolean;
  forwarding: boolean;
  last: boolean;
  flag: boolean;
  cell: cell_t;
begin
  -- land the read of the previous cycle
  if read_valid then
    queue[queue_count] := read_record;
    queue_count := queue_count + 1;
    read_valid := false;
    undefine read_record;
  endif;

  -- close a group on its flag or when it fills a bank
  writing := false;
  if skid_count > 0 then
    last := write_last();
    writing := write_permitted(last);
    cover "a write waits for a full bank" occupancy(write_pointer.bank) = ADDRESSES;
    cover "a write waits for a full end queue"
      occupancy(write_pointer.bank) < ADDRESSES & !writing;
    cover "a group fills its bank" writing & !skid[0].last & last;
  endif;

  -- arbitrate, the read goes first
  reading := queue_count < QUEUE_DEPTH & (stored() | writing);
  forwarding := reading & !stored();
  if reading & !forwarding & read_pointer.bank = write_pointer.bank then
    cover "a write waits for a read on its bank" true;
    writing := false;
  endif;
  cover "a read is forwarded from the write" forwarding;
  cover "the reader finds its bank full and unread"
    reading & !forwarding & read_pointer.bank = write_pointer.bank
    & here(read_pointer) = here(write_pointer);

  -- read or forward
  if reading then
    read_valid := true;
    read_record.location := read_pointer;
    if forwarding then
      if skid[0].tag != read_next | read_pointer != write_pointer then
        error "read out of order";
      endif;
      read_record.tag := skid[0].tag;
      -- The check below can fail only in an edited copy that takes the end of a
      -- forwarded read from elsewhere.
      flag := last;
      if flag != last then
        error "group end misread";
      endif;
      advance(read_pointer, flag);
    else
      cell := cells[read_pointer.bank][here(read_pointer)];
      if !cell.held then
        error "read of an unwritten record";
      endif;
      if cell.tag != read_next | cell.location != read_pointer then
        error "read out of order";
      endif;
      read_record.tag := cell.tag;
      flag := end_at_read(read_pointer.bank, here(read_pointer));
      if flag != cell.last then
        error "group end misread";
      endif;
      advance(read_pointer, flag);
    endif;
    read_next := (read_next + 1) % TAGS;
  endif;

  -- write the record, and queue its address in its bank if it ends a group
  if writing then
    cover "a write lands behind a closed group in its bank"
      exists a: address_t do
        cells[write_pointer.bank][a].held & cells[write_pointer.bank][a].last
      endexists;
    cover "a write wraps round its bank"
      write_pointer.position[write_pointer.bank] = ADDRESSES;
    if cells[write_pointer.bank][here(write_pointer)].held then
      error "record overwritten before its latent retired";
    endif;
    cells[write_pointer.bank][here(write_pointer)].held := true;
    cells[write_pointer.bank][here(write_pointer)].tag := skid[0].tag;
    cells[write_pointer.bank][here(write_pointer)].last := last;
    cells[write_pointer.bank][here(write_pointer)].location := write_pointer;
    if last then
      cover "an end queue wraps" end_tail[write_pointer.bank] = ENDS - 1;
      ends[write_pointer.bank][end_tail[write_pointer.bank]] := here(write_pointer);
      end_valid[write_pointer.bank][end_tail[write_pointer.bank]] := true;
      end_tail[write_pointer.bank] := (end_tail[write_pointer.bank] + 1) % ENDS;
      write_count := 0;
    else
      write_count := write_count + 1;
    endif;
    advance(write_pointer, last);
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
  flag: boolean;
  b: bank_t;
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
  cell := cells[release_pointer.bank][here(release_pointer)];
  if !cell.held | cell.tag != retires[0].tag then
    error "retire of another latent's record";
  endif;

  b := release_pointer.bank;
  flag := end_at_release(b, here(release_pointer));
  if flag != cell.last then
    error "release end misread";
  endif;
  if flag then
    end_valid[b][end_head[b]] := false;
    end_head[b] := (end_head[b] + 1) % ENDS;
  endif;

  cells[release_pointer.bank][here(release_pointer)].held := false;
  undefine cells[release_pointer.bank][here(release_pointer)].tag;
  undefine cells[release_pointer.bank][here(release_pointer)].last;
  undefine cells[release_pointer.bank][here(release_pointer)].location;
  advance(release_pointer, flag);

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
  cell := cells[miss_location.bank][here(miss_location)];
  if !cell.held then
    error "rewind to a record that is not held";
  endif;
  cover "a rewind into the bank that the writer fills"
    miss_location.bank = write_pointer.bank & read_pointer.bank != write_pointer.bank;
  cover "a rewind moves the other bank's read position back"
    miss_location.position[1 - miss_location.bank] != read_pointer.position[1 - miss_location.bank];
  read_pointer := miss_location;
  clear_queue();
  read_next := expected;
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

invariant "no bank holds more records than it has addresses"
  forall b: bank_t do
    occupancy(b) <= ADDRESSES
  endforall;

-- The valid slots of a bank are those from its head to its tail, and each
-- holds the address of a written group end of that bank.
invariant "end queues hold the written group ends in order"
  forall b: bank_t do
    forall s: slot_t do
      end_valid[b][s]
      -> (cells[b][ends[b][s]].held & cells[b][ends[b][s]].last)
    endforall
  endforall;

invariant "every written group end is queued"
  forall b: bank_t do
    forall a: address_t do
      (cells[b][a].held & cells[b][a].last)
      -> exists s: slot_t do end_valid[b][s] & ends[b][s] = a endexists
    endforall
  endforall;

-- The buffer reports empty from its pointers and the skid buffer alone.
invariant "empty exactly when every record sent has retired"
  (release_pointer = write_pointer & skid_count = 0)
  = (in_flight() = 0 & retire_count = 0);

liveness "every record written can retire"
  release_pointer = write_pointer & skid_count = 0;
