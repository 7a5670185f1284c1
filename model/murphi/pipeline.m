-- Decoder pipeline, cycle by cycle

const
  CAPACITY: 10;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  MAX_PASSES: 3;
  LONG_STREAM: 5;
  MAX_HALFWORDS: 3;

type
  -- Record locations count from the oldest record not yet retired, so every
  -- location drops by one when a latent retires.
  location_t: 0..CAPACITY;
  base_t: 0..MAX_PASSES - 1;
  state_t: 0..3;

  pass_t: record
    valid: boolean;
    epoch: boolean;
    base: base_t;
    location: location_t;
    starved: boolean;
  end;

  result_t: enum { NONE, HIT, MISS };

  judged_t: record
    result: result_t;
    location: location_t;
    state: state_t;
  end;

  latent_t: record
    valid: boolean;
    location: location_t;
    state: state_t;
  end;

  report_t: record
    valid: boolean;
    location: location_t;
    base: base_t;
  end;

  phase_t: enum { LOADING, RUNNING };

var
  -- link and parameter buffer
  link_closed: boolean;
  skid_count: 0..SKID_DEPTH;
  write_location: location_t;
  read_location: location_t;
  read_valid: boolean;
  read_address: location_t;
  read_starved: boolean;
  landed_starved: boolean;
  queue: array [0..QUEUE_DEPTH - 1] of location_t;
  queue_count: 0..QUEUE_DEPTH;

  -- front end, cycles 2 to 5 as one stage
  front_epoch: boolean;
  front: pass_t;
  reissue: report_t;

  -- array, cycles 7 to 15 as one column stage
  hold: boolean;
  broadcast: pass_t;
  column: pass_t;
  compare_epoch: boolean;
  compare: judged_t;

  -- decoder, cycles 17 and 18, with the state written behind them
  miss_report: report_t;
  miss_open: boolean;
  judge_next: location_t;
  misses: base_t;
  product: latent_t;
  update: latent_t;
  retired: boolean;

  -- bitstream and streams
  phase: phase_t;
  stream_left: 0..LONG_STREAM;
  position: state_t;
  halfwords: 0..MAX_HALFWORDS;
  last_seen: boolean;
  next_header: 0..2;
  next_last: boolean;

procedure clear_pass(var p: pass_t; starved: boolean);
begin
  undefine p;
  p.valid := false;
  p.starved := starved;
end;

procedure clear_latent(var l: latent_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_judged(var j: judged_t);
begin
  undefine j;
  j.result := NONE;
end;

function latents_past_compare(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if compare.result = HIT then n := n + 1; endif;
  if product.valid then n := n + 1; endif;
  if update.valid then n := n + 1; endif;
  return n;
end;

function state_busy(s: state_t): boolean;
begin
  return (compare.result = HIT & compare.state = s)
    | (product.valid & product.state = s)
    | (update.valid & update.state = s);
end;

-- Renumber every location after a retire.
procedure shift_locations();
begin
  write_location := write_location - 1;
  read_location := read_location - 1;
  if read_valid then read_address := read_address - 1; endif;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then queue[i] := queue[i] - 1; endif;
  endfor;
  if front.valid then front.location := front.location - 1; endif;
  if reissue.valid then reissue.location := reissue.location - 1; endif;
  if broadcast.valid then broadcast.location := broadcast.location - 1; endif;
  if column.valid then column.location := column.location - 1; endif;
  if compare.result != NONE then compare.location := compare.location - 1; endif;
  if miss_report.valid then miss_report.location := miss_report.location - 1; endif;
  judge_next := judge_next - 1;
  if product.valid then product.location := product.location - 1; endif;
  if update.valid then update.location := update.location - 1; endif;
end;

startstate "reset"
begin
  link_closed := false;
  skid_count := 0;
  write_location := 0;
  read_location := 0;
  read_valid := false;
  undefine read_address;
  read_starved := true;
  landed_starved := true;
  undefine queue;
  queue_count := 0;

  front_epoch := false;
  clear_pass(front, true);
  clear_report(reissue);

  hold := true;
  clear_pass(broadcast, true);
  clear_pass(column, true);
  compare_epoch := false;
  clear_judged(compare);

  clear_report(miss_report);
  miss_open := false;
  judge_next := 0;
  misses := 0;
  clear_latent(product);
  clear_latent(update);
  retired := false;

  phase := LOADING;
  stream_left := 0;
  position := 0;
  halfwords := 0;
  last_seen := false;
  next_header := 0;
  next_last := false;
end;

ruleset
  link_input: 0..2;
  space: boolean;
  bitstream_input: 0..2;
  hit: boolean;
  renormalize: boolean;
  long_stream: boolean
do
  rule "clock"
    (link_input = 1 -> !link_closed & skid_count < SKID_DEPTH)
    & (link_input = 2 -> !link_closed)
    & (!hit -> !hold & column.valid & column.epoch = compare_epoch
                & column.base < MAX_PASSES - 1)
    & (renormalize -> update.valid)
    & (long_stream -> phase = LOADING & next_header = 2)
    & (bitstream_input = 2 -> phase = RUNNING & !last_seen | next_header = 1)
  ==>
  var
    useful: boolean;
    judged_hit: boolean;
    judged_miss: boolean;
    held: boolean;
    rewind: boolean;
    writing: boolean;
    taking: boolean;
    popping: boolean;
    reading: boolean;
    starved: boolean;
    retiring: boolean;
    next_hold: boolean;
    stream_start: boolean;
    stream_done: boolean;
    judged: pass_t;
    taken: pass_t;
  begin
    -- classify the pass at the compare input
    useful := !hold & column.valid & column.epoch = compare_epoch;
    judged_hit := useful & hit;
    judged_miss := useful & !hit;
    held := hold | (miss_open & !useful);
    judged := column;

    -- check the throughput claim
    if !held & !useful then
      if column.valid then
        error "pass of an old epoch dropped outside an open miss";
      elsif !column.starved then
        error "bubble at compare in a cycle that is neither held nor starved";
      endif;
    endif;

    cover "a pass of an old epoch is dropped" !hold & column.valid & !useful;
    cover "a starved bubble reaches compare" !held & !column.valid;
    cover "a miss is acted on while hold is high" miss_report.valid & hold;
    cover "a second miss of one latent" judged_miss & misses = 1;
    cover "a read is forwarded from the write"
      !miss_report.valid & read_location = write_location & skid_count > 0
      & write_location < CAPACITY & queue_count < QUEUE_DEPTH - 1 & !read_valid;
    cover "a stream starts while a pass waits at compare"
      phase = LOADING & next_header = 2 & column.valid;
    cover "a latent retires while hold is high" update.valid & hold;
    cover "a state is read in the cycle after its previous latent wrote it"
      useful & retired & latents_past_compare() = 3
      & position = 0 & stream_left = 1;

    -- check the judged pass
    if useful then
      if column.location != judge_next then
        error "pass of the wrong latent at compare";
      endif;
      if column.base != misses then
        error "pass with the wrong window at compare";
      endif;
      if phase != RUNNING | stream_left = 0 then
        error "pass judged while its state is not loaded";
      endif;
      if state_busy(position) then
        error "state read before its previous latent wrote it";
      endif;
    endif;

    -- Set hold for the next cycle. The halfword and stream cases count the
    -- pass judged in this cycle and the one that the next cycle may judge,
    -- because hold acts one cycle late.
    next_hold := !space
      | (!last_seen
         & halfwords < latents_past_compare() + (useful ? 1 : 0) + 1)
      | phase != RUNNING | stream_left = 0 | (stream_left = 1 & useful)
      | miss_report.valid | (miss_open & reissue.valid);

    -- buffer and front end controls
    stream_start := phase = LOADING & next_header = 2;
    rewind := miss_report.valid;
    writing := skid_count > 0 & write_location < CAPACITY;
    taking := !hold | !front.valid;
    popping := taking & queue_count > 0 & !rewind;
    reading := !rewind
               & queue_count - (popping ? 1 : 0) + (read_valid ? 1 : 0) < QUEUE_DEPTH
               & (read_location != write_location | writing);
    starved := queue_count = 0 & landed_starved;
    retiring := update.valid;

    -- state write, renormalization and retire
    if retiring then
      if update.location != 0 then
        error "latent retired out of order";
      endif;
      if renormalize then
        if halfwords > 0 then
          halfwords := halfwords - 1;
        elsif !last_seen then
          error "renormalization with no halfword before the last word";
        endif;
      endif;
    endif;

    -- The decoder takes each compare result once, in the cycle after it
    -- is judged, even when hold is then high. A hit kept in the compare
    -- register would never write its state, and a stream end waits for that.
    update := product;
    clear_latent(product);
    if compare.result = HIT then
      product.valid := true;
      product.location := compare.location;
      product.state := compare.state;
    endif;
    if hold then
      clear_judged(compare);
    endif;

    -- array registers load while hold is low
    if !hold then
      clear_judged(compare);
      if judged_hit then
        compare.result := HIT;
        compare.location := judged.location;
        compare.state := position;
      elsif judged_miss then
        compare.result := MISS;
        compare.location := judged.location;
        compare.state := position;
      endif;
      column := broadcast;
      broadcast := front;
    endif;

    -- decoder bookkeeping at compare
    if judged_hit then
      judge_next := judge_next + 1;
      misses := 0;
      stream_left := stream_left - 1;
      position := (position + 1) % 4;
    endif;
    if useful then
      miss_open := false;
    endif;

    -- front end acts on the miss reported in the previous cycle
    if rewind then
      front_epoch := !front_epoch;
      reissue.valid := true;
      reissue.location := miss_report.location;
      reissue.base := miss_report.base + 1;
      read_location := miss_report.location;
      undefine queue;
      queue_count := 0;
      read_valid := false;
      undefine read_address;
      clear_pass(front, false);
    endif;

    -- report a new miss once
    clear_report(miss_report);
    if judged_miss then
      miss_report.valid := true;
      miss_report.location := judged.location;
      miss_report.base := judged.base;
      compare_epoch := !compare_epoch;
      misses := misses + 1;
      miss_open := true;
    endif;

    -- front end stage takes the queue head or a bubble
    if !rewind & taking then
      clear_pass(taken, starved);
      if queue_count > 0 then
        taken.valid := true;
        taken.epoch := front_epoch;
        taken.location := queue[0];
        taken.base := 0;
        undefine taken.starved;
        if reissue.valid & reissue.location = queue[0] then
          taken.base := reissue.base;
          clear_report(reissue);
        endif;
      endif;
      front := taken;
    endif;

    -- record queue: pop the head, land the read of the last cycle
    if popping then
      for i: 0..QUEUE_DEPTH - 2 do
        if isundefined(queue[i + 1]) then
          undefine queue[i];
        else
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    endif;
    if !rewind & read_valid then
      queue[queue_count] := read_address;
      queue_count := queue_count + 1;
    endif;

    -- Tag an empty read slot as starved and pass the tag along with the
    -- read latency, because a record that reaches the skid buffer is two
    -- cycles from the queue head. A record that waits in the skid buffer
    -- for a release clears the tag, so its bubbles count as lost passes.
    landed_starved := read_starved;
    read_starved := !rewind & !reading & read_location = write_location
                    & (skid_count = 0 | writing);

    -- read at the read pointer, forwarded when it meets the write
    if !rewind then
      read_valid := reading;
      undefine read_address;
      if reading then
        read_address := read_location;
        read_location := read_location + 1;
      endif;
    endif;

    -- write from the skid buffer, then accept from the link
    if writing then
      write_location := write_location + 1;
      skid_count := skid_count - 1;
    endif;
    if link_input = 1 then
      skid_count := skid_count + 1;
    elsif link_input = 2 then
      link_closed := true;
    endif;

    -- stream end: the last latent has written its state
    stream_done := phase = RUNNING & stream_left = 0
                   & compare.result != HIT & !product.valid & !update.valid;

    -- bitstream words, discarded after the stream's last latent
    if stream_done then
      halfwords := 0;
    endif;
    if phase = RUNNING & !last_seen then
      if bitstream_input > 0 & stream_done then
        last_seen := bitstream_input = 2;
      elsif bitstream_input > 0 & halfwords < MAX_HALFWORDS then
        halfwords := halfwords + 1;
        last_seen := bitstream_input = 2;
      endif;
    elsif next_header < 2 then
      if bitstream_input > 0 then
        next_header := next_header + 1;
        next_last := next_header = 2 & bitstream_input = 2;
      endif;
    endif;

    -- load the next stream's states
    if stream_done & last_seen then
      phase := LOADING;
      halfwords := 0;
      last_seen := false;
    elsif stream_start then
      phase := RUNNING;
      stream_left := long_stream ? LONG_STREAM : 1;
      position := 0;
      last_seen := next_last;
      next_header := 0;
      next_last := false;
    endif;

    hold := next_hold;
    retired := retiring;

    if retiring then
      shift_locations();
    endif;
  end;
endruleset;

-- Properties

liveness "a latent can retire unless every record has retired"
  retired | (write_location = 0 & skid_count = 0);
