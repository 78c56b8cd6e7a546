-- one rule firing is one clk_core cycle; its parameters are the inputs of that cycle

const
  SLOT_COUNT: 4;
  SLOT_GROUP: 4;
  LANE_COUNT: 2;
  LINE_COUNT: 2;
  LINE_GROUP: 2;
  NUMBER_GROUP: LANE_COUNT * LINE_GROUP;
  WINDOW_LINES: 2;
  RESERVE_LIMIT: 4;

  -- a write is rejected at the head when its number would be LOG_LIMIT or more
  LOG_LIMIT: 7;
  NUMBER_MAX: 8;

  -- true: the ready pipeline counts the takes of the two cycles before the
  -- one in which it is read. false: it counts only the last one.
  COUNT_BOTH_TAKES: true;

type
  number_t: 0..NUMBER_MAX;
  slot_t: 0..SLOT_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  offset_t: 0..2;
  reserve_t: 0..RESERVE_LIMIT;

var
  -- sequence number and its change history
  seq: number_t;
  settle: 0..2;
  take_last: boolean;
  take_before: boolean;
  alloc_take: boolean;
  close_pending: boolean;

  -- resources that a number needs
  slot_busy: array [slot_t] of boolean;
  line_busy: array [line_t] of boolean;
  flush_line: 0..NUMBER_MAX / LANE_COUNT;
  reserved: reserve_t;

  -- ready pipeline: stage 1 samples, stage 2 judges three numbers
  sample_slots: array [0..SLOT_GROUP-1] of boolean;
  sample_lines: array [0..LINE_GROUP-1] of boolean;
  sample_base: 0..NUMBER_GROUP-1;
  sample_window: 0..NUMBER_MAX / LANE_COUNT;
  sample_number: number_t;
  number_ok: array [offset_t] of boolean;
  judged_number: number_t;

  seq_ready: boolean;
  seq_log_full: boolean;

function line_of(n: number_t): 0..NUMBER_MAX / LANE_COUNT;
begin
  return n / LANE_COUNT;
end;

function full_at(n: number_t; k: offset_t): boolean;
begin
  return n + k >= LOG_LIMIT;
end;

startstate
  seq := 0;
  settle := 2;
  take_last := false;
  take_before := false;
  alloc_take := false;
  close_pending := false;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  for l: line_t do
    line_busy[l] := false;
  end;
  flush_line := 0;
  reserved := 0;
  for i: 0..SLOT_GROUP-1 do
    sample_slots[i] := false;
  end;
  for i: 0..LINE_GROUP-1 do
    sample_lines[i] := false;
  end;
  sample_base := 0;
  sample_window := 0;
  sample_number := 0;
  for k: offset_t do
    number_ok[k] := false;
  end;
  judged_number := 0;
  seq_ready := false;
  seq_log_full := false;
end;

ruleset alloc: boolean; slot_done: 0..SLOT_COUNT; line_done: 0..LINE_COUNT;
        flush: boolean; pop: boolean; idle: boolean do
rule "cycle"
  (slot_done < SLOT_COUNT -> slot_busy[slot_done])
  & (line_done < LINE_COUNT -> line_busy[line_done])
  & (flush -> flush_line < line_of(seq))
  & (pop -> reserved > 0)
==>
var
  seq_take: boolean;
  close_now: boolean;
  idle_hit: boolean;
  takes_since: 0..3;
  pick: offset_t;
  reserved_ok: boolean;
  alloc_ready: boolean;
  alloc_now: boolean;
  number: 0..NUMBER_GROUP+2;
  slot_offset: 0..SLOT_GROUP+2;
  next_ok: array [offset_t] of boolean;
  next_seq: number_t;
  added: 0..2;
begin
  seq_take := alloc_take;
  close_now := close_pending & !seq_take;
  idle_hit := seq % LANE_COUNT != 0 & !seq_take & !close_pending & idle;
  takes_since := 0;
  if take_before & COUNT_BOTH_TAKES then
    takes_since := takes_since + 1;
  end;
  if take_last then
    takes_since := takes_since + 1;
  end;
  if seq_take then
    takes_since := takes_since + 1;
  end;
  assert takes_since <= 2 "two takes in consecutive cycles";
  pick := takes_since;
  if seq_take then
    reserved_ok := reserved <= RESERVE_LIMIT - 4;
  else
    reserved_ok := reserved <= RESERVE_LIMIT - 2;
  end;

  -- the tracker allocates when the media side is ready, unless the head rejects the write
  alloc_ready := seq_ready & !alloc_take;
  alloc_now := alloc & alloc_ready & !seq_log_full;
  if alloc & alloc_ready then
    assert seq_log_full = full_at(seq, 0) "log-full flag differs from the current number";
  end;

  -- a take uses the current number
  added := 0;
  if seq_take then
    assert !slot_busy[seq % SLOT_COUNT] "a take found its log slot busy";
    slot_busy[seq % SLOT_COUNT] := true;
    added := 1;
    if seq % LANE_COUNT = 0 then
      assert !line_busy[line_of(seq) % LINE_COUNT] "lane 0 found its header line busy";
      assert line_of(seq) - flush_line < WINDOW_LINES "lane 0 opened a line beyond the window";
      line_busy[line_of(seq) % LINE_COUNT] := true;
      added := 2;
    end;
  end;

  -- resources freed by the rest of the media side
  if slot_done < SLOT_COUNT & !(seq_take & slot_done = seq % SLOT_COUNT) then
    slot_busy[slot_done] := false;
  end;
  if line_done < LINE_COUNT & !(seq_take & seq % LANE_COUNT = 0 & line_done = line_of(seq) % LINE_COUNT) then
    line_busy[line_done] := false;
  end;
  if pop then
    reserved := reserved - 1;
  end;
  assert reserved + added <= RESERVE_LIMIT "record queue reserved beyond its size";
  reserved := reserved + added;

  -- stage 2 judges the sampled number and the two after it
  for k: offset_t do
    number := sample_base + k;
    slot_offset := sample_base % SLOT_GROUP + k;
    next_ok[k] := slot_offset < SLOT_GROUP & !sample_slots[slot_offset % SLOT_GROUP]
                  & (number % LANE_COUNT != 0
                     | (number < NUMBER_GROUP & !sample_lines[(number / LANE_COUNT) % LINE_GROUP]
                        & sample_window + (number / LANE_COUNT) - (sample_base / LANE_COUNT) < WINDOW_LINES));
  end;

  -- ready and flag for the number of the next cycle
  seq_ready := settle = 0 & !close_now & !idle_hit & !close_pending & number_ok[pick] & reserved_ok;
  if settle = 0 & !close_now then
    seq_log_full := full_at(judged_number, pick);
  end;
  for k: offset_t do
    number_ok[k] := next_ok[k];
  end;
  judged_number := sample_number;

  -- stage 1 samples the resources of the current number
  for i: 0..SLOT_GROUP-1 do
    sample_slots[i] := slot_busy[(seq - seq % SLOT_GROUP + i) % SLOT_COUNT];
  end;
  for i: 0..LINE_GROUP-1 do
    sample_lines[i] := line_busy[(line_of(seq) - line_of(seq) % LINE_GROUP + i) % LINE_COUNT];
  end;
  sample_base := seq % NUMBER_GROUP;
  sample_window := line_of(seq) - flush_line;
  sample_number := seq;

  -- number, settle and take history
  next_seq := seq;
  if seq_take then
    next_seq := seq + 1;
  elsif close_now then
    next_seq := seq + (LANE_COUNT - seq % LANE_COUNT);
  end;
  if close_now then
    settle := 2;
  elsif settle > 0 then
    settle := settle - 1;
  end;
  take_before := take_last;
  take_last := seq_take;
  alloc_take := alloc_now;
  close_pending := idle_hit;
  if flush then
    flush_line := flush_line + 1;
  end;
  seq := next_seq;
end;
end;

invariant "a ready number has its log slot free"
  (seq_ready & !alloc_take) -> !slot_busy[seq % SLOT_COUNT];

liveness "a write can always be allocated or rejected"
  seq_ready & !alloc_take;
