-- Transmit queue and scheduler pipeline

const
  CHANNELS: 2;
  BLOCKS: 4;
  FORMER_ROOM: 2;

  -- Checking modes, true for the specified design
  FORWARD_ENQUEUE: true;
  FORWARD_LINK: true;
  CLEAR_IDLE: FORWARD_ENQUEUE & FORWARD_LINK;

type
  channel_t: 0 .. CHANNELS - 1;
  block_t: 0 .. BLOCKS - 1;
  count_t: 0 .. BLOCKS;
  position_t: 0 .. BLOCKS - 1;
  enqueue_t: 0 .. CHANNELS;
  room_t: 0 .. FORMER_ROOM;

var
  -- Free list, oldest first
  free_list: array [position_t] of block_t;
  free_count: count_t;

  -- Per-channel queue registers
  head: array [channel_t] of block_t;
  next_head: array [channel_t] of block_t;
  tail: array [channel_t] of block_t;
  count: array [channel_t] of count_t;

  -- Link RAM and its read port, one cycle of latency
  link_ram: array [block_t] of block_t;
  refill_valid: boolean;
  refill_channel: channel_t;
  refill_block: block_t;

  -- Scheduler
  grant_valid: boolean;
  grant_channel: channel_t;
  last_granted: channel_t;
  passed_over: array [channel_t] of 0 .. CHANNELS;

  -- Burst former, oldest first
  in_flight: array [0 .. FORMER_ROOM - 1] of block_t;
  in_flight_count: room_t;

  -- Reference queues
  expected: array [channel_t] of array [position_t] of block_t;
  expected_count: array [channel_t] of count_t;

-- Block at a queue position, read from the tables
function queue_block(c: channel_t; i: position_t): block_t;
var b: block_t;
begin
  if i = 0 then
    return head[c];
  end;
  if refill_valid & refill_channel = c then
    b := refill_block;
  else
    b := next_head[c];
  end;
  for k: 2 .. BLOCKS - 1 do
    if k <= i then
      b := link_ram[b];
    end;
  end;
  return b;
end;

function places(b: block_t): 0 .. 4 * BLOCKS;
var n: 0 .. 4 * BLOCKS;
begin
  n := 0;
  for i: position_t do
    if i < free_count then
      if free_list[i] = b then
        n := n + 1;
      end;
    end;
  end;
  for c: channel_t do
    for i: position_t do
      if i < count[c] then
        if queue_block(c, i) = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: 0 .. FORMER_ROOM - 1 do
    if i < in_flight_count then
      if in_flight[i] = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function eligible(c: channel_t; xon_pattern: 0 .. (1 << CHANNELS) - 1): boolean;
begin
  return count[c] > 0 & ((xon_pattern >> c) & 1) = 1 & in_flight_count < FORMER_ROOM;
end;

-- Pick round robin after the last channel granted
function round_robin_choice(xon_pattern: 0 .. (1 << CHANNELS) - 1): channel_t;
var c: channel_t;
begin
  for k: 1 .. CHANNELS do
    c := (last_granted + k) % CHANNELS;
    if eligible(c, xon_pattern) then
      return c;
    end;
  end;
  return last_granted;
end;

-- Undefine registers and link entries that hold no queued block
procedure clear_idle();
var
  live: array [block_t] of boolean;
  b: block_t;
begin
  if !CLEAR_IDLE then
    return;
  end;

  for x: block_t do
    live[x] := false;
  end;
  for c: channel_t do
    if count[c] = 0 then
      undefine head[c];
      undefine tail[c];
    end;
    if count[c] <= 1 | (refill_valid & refill_channel = c) then
      undefine next_head[c];
    end;

    -- Mark the link entries from next-head to the block before the tail
    if count[c] >= 3 then
      if refill_valid & refill_channel = c then
        b := refill_block;
      else
        b := next_head[c];
      end;
      for i: 1 .. BLOCKS - 2 do
        if i <= count[c] - 2 then
          live[b] := true;
          b := link_ram[b];
        end;
      end;
    end;
  end;
  for x: block_t do
    if !live[x] then
      undefine link_ram[x];
    end;
  end;

  for i: position_t do
    if i >= free_count then
      undefine free_list[i];
    end;
  end;
  for i: 0 .. FORMER_ROOM - 1 do
    if i >= in_flight_count then
      undefine in_flight[i];
    end;
  end;
  if !refill_valid then
    undefine refill_channel;
    undefine refill_block;
  end;
  if !grant_valid then
    undefine grant_channel;
  end;
  for c: channel_t do
    for i: position_t do
      if i >= expected_count[c] then
        undefine expected[c][i];
      end;
    end;
  end;
end;

startstate
begin
  -- Reset every register to block 0, as the hardware does
  for b: block_t do
    free_list[b] := b;
    link_ram[b] := 0;
  end;
  free_count := BLOCKS;
  for c: channel_t do
    head[c] := 0;
    next_head[c] := 0;
    tail[c] := 0;
    count[c] := 0;
    passed_over[c] := 0;
    expected_count[c] := 0;
    for i: position_t do
      expected[c][i] := 0;
    end;
  end;
  refill_valid := false;
  refill_channel := 0;
  refill_block := 0;
  grant_valid := false;
  grant_channel := 0;
  last_granted := CHANNELS - 1;
  for i: 0 .. FORMER_ROOM - 1 do
    in_flight[i] := 0;
  end;
  in_flight_count := 0;
  clear_idle();
end;

-- One core cycle: an optional enqueue, the XON inputs and an optional release
ruleset enqueue_channel: enqueue_t; xon_pattern: 0 .. (1 << CHANNELS) - 1; release: boolean do
  rule "cycle"
    (enqueue_channel = CHANNELS | free_count > 0) & (!release | in_flight_count > 0)
  ==>
  var
    enqueue: boolean;
    dequeue: boolean;
    e: channel_t;
    g: channel_t;
    new_block: block_t;
    out_block: block_t;
    old_count: count_t;
    write_valid: boolean;
    write_address: block_t;
    read_valid: boolean;
    read_address: block_t;
    read_data: block_t;
    landing: boolean;
    landing_channel: channel_t;
    landing_block: block_t;
    form_grant: boolean;
    chosen: channel_t;
    released: block_t;
  begin
    enqueue := enqueue_channel < CHANNELS;
    dequeue := grant_valid;
    if enqueue then
      e := enqueue_channel;
      new_block := free_list[0];
    end;
    if dequeue then
      g := grant_channel;
    end;

    -- Scheduler cycle 1, skipped in the cycle after a grant
    form_grant := !grant_valid & exists c: channel_t do eligible(c, xon_pattern) end;
    if form_grant then
      chosen := round_robin_choice(xon_pattern);
      for c: channel_t do
        if c = chosen | !eligible(c, xon_pattern) then
          passed_over[c] := 0;
        else
          passed_over[c] := passed_over[c] + 1;
        end;
      end;
    end;

    -- Take the refill read of the previous cycle
    landing := refill_valid;
    if landing then
      landing_channel := refill_channel;
      landing_block := refill_block;
    end;

    -- Link RAM write of an enqueue onto two or more blocks
    write_valid := false;
    if enqueue then
      if count[e] >= 2 then
        write_valid := true;
        write_address := tail[e];
      end;
    end;

    -- Link RAM refill read of a dequeue that leaves two or more blocks
    read_valid := false;
    if dequeue then
      assert count[g] > 0 "dequeue of an empty queue";
      assert !(landing & landing_channel = g) "dequeue while next-head waits for its refill";
      out_block := head[g];
      old_count := count[g];
      if enqueue & e = g then
        old_count := old_count + 1;
      end;
      if old_count >= 3 then
        read_valid := true;
        read_address := next_head[g];
        if FORWARD_LINK & write_valid & write_address = read_address then
          read_data := new_block;
        else
          read_data := link_ram[read_address];
        end;
      end;
    end;

    -- Merged dequeue and enqueue
    if dequeue then
      if enqueue & e = g & count[g] = 1 & FORWARD_ENQUEUE then
        head[g] := new_block;
      elsif count[g] >= 2 | !CLEAR_IDLE then
        head[g] := next_head[g];
      end;
      count[g] := count[g] - 1;
    end;
    if enqueue then
      if count[e] = 0 & !(dequeue & e = g) then
        head[e] := new_block;
      elsif count[e] = 1 & !(dequeue & e = g & FORWARD_ENQUEUE) then
        assert !(landing & landing_channel = e) "enqueue writes next-head under a refill";
        next_head[e] := new_block;
      end;
      tail[e] := new_block;
      count[e] := count[e] + 1;
    end;
    if write_valid then
      link_ram[write_address] := new_block;
    end;

    -- Land the previous refill and start the next one
    if landing then
      next_head[landing_channel] := landing_block;
    end;
    refill_valid := read_valid;
    if read_valid then
      refill_channel := g;
      refill_block := read_data;
    end;

    -- Burst former and free list
    if release then
      released := in_flight[0];
      for i: 0 .. FORMER_ROOM - 2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i + 1];
        end;
      end;
      in_flight_count := in_flight_count - 1;
    end;
    if dequeue then
      assert in_flight_count < FORMER_ROOM "burst former has no room for a grant";
      in_flight[in_flight_count] := out_block;
      in_flight_count := in_flight_count + 1;
    end;
    if enqueue then
      for i: 0 .. BLOCKS - 2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        end;
      end;
      free_count := free_count - 1;
    end;
    if release then
      free_list[free_count] := released;
      free_count := free_count + 1;
    end;

    -- Check the dequeued block against the reference queue
    if dequeue then
      assert expected_count[g] > 0 & expected[g][0] = out_block
        "dequeued block is not the oldest block of its channel";
      for i: 0 .. BLOCKS - 2 do
        if i + 1 < expected_count[g] then
          expected[g][i] := expected[g][i + 1];
        end;
      end;
      expected_count[g] := expected_count[g] - 1;
    end;
    if enqueue then
      expected[e][expected_count[e]] := new_block;
      expected_count[e] := expected_count[e] + 1;
    end;

    -- Register the grant
    grant_valid := form_grant;
    if form_grant then
      grant_channel := chosen;
      last_granted := chosen;
    end;

    clear_idle();
  end;
end;

invariant "every block is in exactly one place"
  forall b: block_t do places(b) = 1 end;

invariant "queue tables hold the blocks in order"
  forall c: channel_t do
    count[c] = expected_count[c]
    & forall i: position_t do i >= count[c] | queue_block(c, i) = expected[c][i] end
  end;

invariant "an eligible channel waits one round at most"
  forall c: channel_t do passed_over[c] < CHANNELS end;

ruleset c: channel_t do
  liveness "a channel with queued blocks can drain"
    count[c] = 0;
end;

liveness "the burst former can empty"
  in_flight_count = 0;
