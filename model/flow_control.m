-- Flow-control messages

const
  DATA_CHANNELS: 2;
  PAGE_CHANNELS: 2;
  PAGES: (DATA_CHANNELS + PAGE_CHANNELS - 1) / PAGE_CHANNELS;
  BLOCKS: 4;
  IN_FLIGHT_RESERVE: 1;
  LINK_WORDS: 2;

  -- Checking modes, true and IN_FLIGHT_RESERVE for the specified design
  COUNT_COMMITTED_CREDITS: true;
  HOLD_OUTLASTS_CHECK: true;
  FORMER_ROOM: IN_FLIGHT_RESERVE;

type
  channel_t: 0 .. DATA_CHANNELS - 1;
  page_t: 0 .. PAGES - 1;
  slot_t: 0 .. PAGE_CHANNELS - 1;
  word_index_t: 0 .. LINK_WORDS - 1;

  credit_t: record
    held: 0 .. 3;
    returning: 0 .. 2;
    topping: 0 .. 2;
    queued: 0 .. BLOCKS;
    borrowed: boolean;
  end;

  word_t: record
    page: page_t;
    xon: array [slot_t] of boolean;
    stop: boolean;
    good: boolean;
    fast_seen: boolean;
  end;

var
  -- Transmit credits and queues
  credit: array [channel_t] of credit_t;
  pool: 0 .. BLOCKS;
  segment_open: boolean;
  segment_channel: channel_t;
  in_flight: 0 .. BLOCKS;
  grant_registered: boolean;
  grant_channel: channel_t;
  last_granted: channel_t;
  passed_over: array [channel_t] of 0 .. DATA_CHANNELS;

  -- Control words between the far die and the calendar, oldest first
  link: array [word_index_t] of word_t;
  link_count: 0 .. LINK_WORDS;

  -- Received calendar
  checked_xon: array [channel_t] of boolean;
  checked_stop: boolean;
  page_seen: array [page_t] of boolean;
  hold: array [channel_t] of boolean;

  -- Set by a good word's fast XOFF or stop, cleared by a newer checked XON or stop clear
  xoff_due: array [channel_t] of boolean;
  stop_due: boolean;

function page_of(c: channel_t): page_t;
begin
  return c / PAGE_CHANNELS;
end;

function slot_of(c: channel_t): slot_t;
begin
  return c % PAGE_CHANNELS;
end;

function word_page_off(w: word_t; c: channel_t): boolean;
begin
  return w.page = page_of(c) & !w.xon[slot_of(c)];
end;

function word_turns_off(w: word_t; c: channel_t): boolean;
begin
  return w.stop | word_page_off(w, c);
end;

function free_blocks(): 0 .. BLOCKS;
var used: 0 .. BLOCKS;
begin
  used := in_flight;
  for c: channel_t do
    used := used + credit[c].queued;
  end;
  if segment_open then
    used := used + 1;
  end;
  return BLOCKS - used;
end;

function fabric_credits(c: channel_t): 0 .. 7;
begin
  if COUNT_COMMITTED_CREDITS then
    return credit[c].held + credit[c].returning + credit[c].topping;
  else
    return credit[c].held;
  end;
end;

function units(c: channel_t): 0 .. 2 * BLOCKS;
var open: 0 .. 1;
begin
  open := 0;
  if segment_open then
    if segment_channel = c then
      open := 1;
    end;
  end;
  return credit[c].held + credit[c].returning + credit[c].topping + credit[c].queued + open;
end;

function calendar_xon(c: channel_t): boolean;
begin
  return checked_xon[c] & !hold[c] & !checked_stop & forall p: page_t do page_seen[p] end;
end;

function eligible(c: channel_t): boolean;
begin
  return credit[c].queued > 0 & calendar_xon(c) & in_flight < FORMER_ROOM;
end;

-- Pick round robin after the last channel granted
function round_robin_choice(): channel_t;
var c: channel_t;
begin
  for k: 1 .. DATA_CHANNELS do
    c := (last_granted + k) % DATA_CHANNELS;
    if eligible(c) then
      return c;
    end;
  end;
  return last_granted;
end;

function total_credits(): 0 .. 8 * DATA_CHANNELS;
var total: 0 .. 8 * DATA_CHANNELS;
begin
  total := 0;
  for c: channel_t do
    total := total + credit[c].held + credit[c].returning + credit[c].topping;
  end;
  return total;
end;

function total_units(): 0 .. 2 * BLOCKS * DATA_CHANNELS;
var total: 0 .. 2 * BLOCKS * DATA_CHANNELS;
begin
  total := 0;
  for c: channel_t do
    total := total + units(c);
  end;
  return total;
end;

function fast_hold_pending(c: channel_t): boolean;
begin
  return exists i: word_index_t do
    i < link_count & link[i].fast_seen & word_turns_off(link[i], c)
  end;
end;

procedure clear_word(i: word_index_t);
begin
  undefine link[i];
end;

startstate
begin
  -- Issue the initial credits through the port
  for c: channel_t do
    credit[c].held := 0;
    credit[c].returning := 0;
    credit[c].topping := 1;
    credit[c].queued := 0;
    credit[c].borrowed := false;
    passed_over[c] := 0;
    checked_xon[c] := false;
    hold[c] := false;
    xoff_due[c] := false;
  end;
  pool := BLOCKS - DATA_CHANNELS - IN_FLIGHT_RESERVE;
  segment_open := false;
  undefine segment_channel;
  in_flight := 0;
  grant_registered := false;
  undefine grant_channel;
  last_granted := DATA_CHANNELS - 1;

  for p: page_t do
    page_seen[p] := false;
  end;
  for i: word_index_t do
    clear_word(i);
  end;
  link_count := 0;
  checked_stop := false;
  stop_due := false;
end;

-- Fabric and ingress
ruleset c: channel_t do
  rule "fabric starts a segment"
    !segment_open & credit[c].held > 0
  ==>
  begin
    assert free_blocks() > 0 "credited segment finds no free block";
    credit[c].held := credit[c].held - 1;
    segment_open := true;
    segment_channel := c;

    -- Top up from the pool
    if !credit[c].borrowed & pool > 0 then
      pool := pool - 1;
      credit[c].borrowed := true;
      credit[c].topping := credit[c].topping + 1;
    end;
  end;
end;

rule "ingress links the segment's block"
  segment_open
==>
begin
  credit[segment_channel].queued := credit[segment_channel].queued + 1;
  segment_open := false;
  undefine segment_channel;
end;

-- Credit port
ruleset c: channel_t do
  rule "port sends a grant-return credit"
    credit[c].returning > 0
  ==>
  begin
    assert credit[c].held < 2 "fabric receives a third credit";
    credit[c].returning := credit[c].returning - 1;
    credit[c].held := credit[c].held + 1;
  end;

  rule "port sends a top-up credit"
    credit[c].topping > 0
    & forall d: channel_t do credit[d].returning = 0 end
    & forall d: channel_t do d >= c | credit[d].topping = 0 end
  ==>
  begin
    assert credit[c].held < 2 "fabric receives a third credit";
    credit[c].topping := credit[c].topping - 1;
    credit[c].held := credit[c].held + 1;
  end;
end;

-- Scheduler, cycle 1
rule "scheduler registers a grant"
  !grant_registered & exists c: channel_t do eligible(c) end
==>
var chosen: channel_t;
begin
  chosen := round_robin_choice();
  assert !xoff_due[chosen] & !stop_due "grant of a channel after its XOFF had its bound";

  -- Count channels passed over while eligible
  for c: channel_t do
    if c = chosen | !eligible(c) then
      passed_over[c] := 0;
    else
      passed_over[c] := passed_over[c] + 1;
    end;
  end;

  grant_registered := true;
  grant_channel := chosen;
  last_granted := chosen;
end;

-- Scheduler, cycle 2
rule "queue applies the grant"
  grant_registered
==>
var c: channel_t;
begin
  c := grant_channel;
  assert credit[c].queued > 0 "grant of an empty queue";
  credit[c].queued := credit[c].queued - 1;
  in_flight := in_flight + 1;

  -- Return the unit to the channel or to the pool
  if fabric_credits(c) = 0 then
    credit[c].returning := credit[c].returning + 1;
  else
    assert credit[c].borrowed "pool receives a unit that was not borrowed";
    pool := pool + 1;
    credit[c].borrowed := false;
  end;

  grant_registered := false;
  undefine grant_channel;
end;

rule "burst former releases a block"
  in_flight > 0
==>
begin
  in_flight := in_flight - 1;
end;

-- Far die
ruleset page: page_t; pattern: 0 .. (1 << PAGE_CHANNELS) - 1; stop: boolean; good: boolean do
  rule "far die sends a control word"
    link_count < LINK_WORDS & (good | (pattern = 0 & !stop))
  ==>
  begin
    link[link_count].page := page;
    for s: slot_t do
      link[link_count].xon[s] := ((pattern >> s) & 1) = 1;
    end;
    link[link_count].stop := stop;
    link[link_count].good := good;
    link[link_count].fast_seen := false;
    link_count := link_count + 1;
  end;
end;

-- Receive lanes
ruleset i: word_index_t do
  rule "lane fast path passes a word"
    i < link_count & !link[i].fast_seen
  ==>
  begin
    link[i].fast_seen := true;
    for c: channel_t do
      if word_turns_off(link[i], c) then
        hold[c] := true;
      end;
      if link[i].good & word_page_off(link[i], c) then
        xoff_due[c] := true;
      end;
    end;
    if link[i].good & link[i].stop then
      stop_due := true;
    end;
  end;
end;

rule "checked path passes the oldest word"
  link_count > 0 & link[0].fast_seen
==>
begin
  -- Apply a word with a good CRC24
  if link[0].good then
    for c: channel_t do
      if page_of(c) = link[0].page then
        checked_xon[c] := link[0].xon[slot_of(c)];
      end;
    end;
    checked_stop := link[0].stop;
    page_seen[link[0].page] := true;
    for c: channel_t do
      if link[0].page = page_of(c) & link[0].xon[slot_of(c)] then
        xoff_due[c] := exists j: word_index_t do
          j > 0 & j < link_count & link[j].fast_seen & link[j].good & word_page_off(link[j], c)
        end;
      end;
    end;
    if !link[0].stop then
      stop_due := exists j: word_index_t do
        j > 0 & j < link_count & link[j].fast_seen & link[j].good & link[j].stop
      end;
    end;
  end;

  -- Shift the link
  for i: word_index_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  clear_word(link_count);
end;

ruleset c: channel_t do
  rule "fast hold expires"
    hold[c] & (!HOLD_OUTLASTS_CHECK | !fast_hold_pending(c))
  ==>
  begin
    hold[c] := false;
  end;
end;

rule "alignment loss"
  true
==>
begin
  for i: word_index_t do
    clear_word(i);
  end;
  link_count := 0;
  for c: channel_t do
    checked_xon[c] := false;
    xoff_due[c] := false;
  end;
  stop_due := false;
  for p: page_t do
    page_seen[p] := false;
  end;
end;

-- Ownership and conservation
invariant "credits never exceed free blocks"
  total_credits() <= free_blocks();

invariant "every channel owns one unit and borrows one at most"
  forall c: channel_t do
    (credit[c].borrowed -> units(c) = 2) & (!credit[c].borrowed -> units(c) = 1)
  end;

invariant "units are conserved"
  pool + total_units() = BLOCKS - IN_FLIGHT_RESERVE;

invariant "an idle channel settles at one credit"
  forall c: channel_t do
    units(c) = credit[c].held -> (credit[c].held = 1 & !credit[c].borrowed)
  end;

-- Order and progress
invariant "an eligible channel waits one round at most"
  forall c: channel_t do passed_over[c] < DATA_CHANNELS end;

ruleset c: channel_t do
  liveness "a channel with data can drain"
    credit[c].queued = 0 & !(segment_open & segment_channel = c);

  liveness "a channel can hold a credit"
    credit[c].held > 0;
end;
