-- One lane of the admission bank, cycle by cycle, through one migration.

const
  FAULT : 0;                         -- 0 is the design; 1 to 9 are the faults of the model document
  QUEUES : 3;                        -- queues 0 and 1 in bank 0, queue 2 in bank 1
  OCC_MOD : 2;                       -- occupancy wraps, so one event type stands for charges and refunds
  LOG_SLOTS : 4;                     -- two log rows; the free traffic uses one row of two entries
  DRAIN_CYCLES : 8;
  PERIOD : 7;

type
  queue_t : 0..QUEUES-1;
  arrival_t : 0..QUEUES;             -- QUEUES is no event
  occ_t : 0..OCC_MOD-1;
  min_t : 0..2;
  set_t : 0..1;
  bank_t : 0..1;
  row_t : 0..1;
  total_t : -12..12;
  slot_t : 0..LOG_SLOTS-1;
  half_t : 0..1;
  count_t : 0..LOG_SLOTS;
  pend_t : 0..1;
  pick_t : 0..2;                     -- scan bank when the lane reads none; 2 is a scan stall
  drain_t : 0..DRAIN_CYCLES-1;
  period_t : 0..PERIOD-1;
  phase_t : enum { IDLE, START, COPY, REPLAY, DRAIN, FINISHED };
  result_t : enum { RESULT_NONE, RESULT_SWAP, RESULT_OVERFLOW };
  mode_t : enum { TRAFFIC_FREE, TRAFFIC_PERIODIC, TRAFFIC_SPARSE };

  record_t : record
    occ : occ_t;
    minimum : min_t;
  end;

  totals_t : record
    reserved : total_t;
    used : total_t;
  end;

  event_t : record
    valid : boolean;
    queue : queue_t;
    set : set_t;                     -- set read by the event
    rec : record_t;                  -- S2 and S3 read word, S4 forwarded, S5 on new record
    late : boolean;                  -- S4 only
    old_occ : occ_t;                 -- S5 only
    logged : boolean;                -- S5 only
    mirror : boolean;                -- S5 only
  end;

  entry_t : record
    queue : queue_t;
    after : occ_t;                   -- occupancy after the logged commit, for the order check
  end;

  log_word_t : record
    valid : boolean;
    half : array [half_t] of entry_t;
    present : array [half_t] of boolean;
  end;

  replay_read_t : record
    valid : boolean;
    queue : queue_t;
    after : occ_t;
    word : record_t;
  end;

  write_t : record
    valid : boolean;
    queue : queue_t;
    occ : occ_t;
  end;

  scan_t : record
    valid : boolean;
    queue : queue_t;
    rec : record_t;
  end;

var
  mode : mode_t;
  period : period_t;
  phase : phase_t;
  result : result_t;
  drain : drain_t;
  active : set_t;
  mem : array [set_t] of array [queue_t] of record_t;
  total : array [set_t] of totals_t;
  s1 : event_t;
  s2 : event_t;
  s3 : event_t;
  s4 : event_t;
  s5 : event_t;
  cm : event_t;
  rt : event_t;
  ref : array [queue_t] of occ_t;    -- occupancy after every judged event, in lane order
  copied : array [queue_t] of boolean;
  fresh : array [queue_t] of boolean;
  cursor : array [bank_t] of row_t;
  scan_rd : scan_t;                  -- active word read at the last edge
  scan_wr : scan_t;                  -- copied record, written at the next edge
  log : array [slot_t] of entry_t;
  log_count : count_t;
  log_rd : slot_t;
  log_wr : slot_t;
  log_fetch : log_word_t;            -- log word read at the last edge
  log_buf : log_word_t;
  rp_rd : replay_read_t;             -- shadow record read at the last edge
  pend : array [pend_t] of write_t;  -- replay writes waiting for the port, 0 is the oldest
  last : write_t;                    -- replay write that landed at the last edge

-- PROFILES AND ADDRESSES

function old_min(q : queue_t) : min_t;
begin
  if q = 1 then return 0; end;
  return 1;
end;

function new_min(q : queue_t) : min_t;
begin
  if q = 0 then return 0; end;
  return 2;
end;

function truth_min(s : set_t; q : queue_t) : min_t;
begin
  if s = 0 then return old_min(q); end;
  return new_min(q);
end;

function bank_of(q : queue_t) : bank_t;
begin
  if q = 2 then return 1; end;
  return 0;
end;

function queue_at(b : bank_t; r : row_t) : queue_t;
begin
  if b = 1 then return QUEUES - 1; end;
  return r;
end;

function bank_empty(b : bank_t) : boolean;
begin
  return b = 1 & QUEUES = 2;
end;

function rows_of(b : bank_t) : row_t;
begin
  if b = 1 then return 0; end;
  return 1;
end;

function capacity() : count_t;
begin
  if mode = TRAFFIC_SPARSE then return 4; end;
  return 2;
end;

-- TOTALS

function reserved_of(o : occ_t; m : min_t) : total_t;
begin
  if o < m then return o; end;
  return m;
end;

function used_of(o : occ_t; m : min_t) : total_t;
begin
  return o - reserved_of(o, m);
end;

procedure move_totals(var t : totals_t; o : occ_t; o_new : occ_t; m : min_t);
begin
  t.reserved := t.reserved + reserved_of(o_new, m) - reserved_of(o, m);
  t.used := t.used + used_of(o_new, m) - used_of(o, m);
end;

function totals_exact(s : set_t) : boolean;
var r : total_t; u : total_t;
begin
  r := 0;
  u := 0;
  for q : queue_t do
    r := r + reserved_of(mem[s][q].occ, mem[s][q].minimum);
    u := u + used_of(mem[s][q].occ, mem[s][q].minimum);
  end;
  return r = total[s].reserved & u = total[s].used;
end;

-- PIPELINE QUERIES

function pipeline_empty() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !cm.valid & !rt.valid;
end;

function scan_done() : boolean;
begin
  return (forall q : queue_t do copied[q] end) & !scan_rd.valid & !scan_wr.valid;
end;

function pend_count() : 0..2;
var c : 0..2;
begin
  c := 0;
  for i : pend_t do
    if pend[i].valid then c := c + 1; end;
  end;
  return c;
end;

function append_now() : boolean;
begin
  return s5.valid & s5.logged;
end;

function replay_empty() : boolean;
begin
  return log_count = 0 & (FAULT = 7 | !append_now()) & !log_fetch.valid
       & !log_buf.present[0] & !log_buf.present[1] & !rp_rd.valid
       & !pend[0].valid & !pend[1].valid;
end;

procedure clear_event(var e : event_t);
begin
  undefine e;
  e.valid := false;
end;

-- RESET

ruleset m : mode_t do
  startstate "reset"
  begin
    mode := m;
    if m = TRAFFIC_PERIODIC then period := 0; else undefine period; end;
    phase := IDLE;
    result := RESULT_NONE;
    undefine drain;
    active := 0;
    for q : queue_t do
      mem[0][q].occ := 0;
      mem[0][q].minimum := old_min(q);
      undefine mem[1][q];
      ref[q] := 0;
      copied[q] := false;
      fresh[q] := false;
    end;
    for s : set_t do
      total[s].reserved := 0;
      total[s].used := 0;
    end;
    clear_event(s1);
    clear_event(s2);
    clear_event(s3);
    clear_event(s4);
    clear_event(s5);
    clear_event(cm);
    clear_event(rt);
    cursor[0] := 0;
    cursor[1] := 0;
    undefine scan_rd;
    scan_rd.valid := false;
    undefine scan_wr;
    scan_wr.valid := false;
    undefine log;
    log_count := 0;
    log_rd := 0;
    log_wr := 0;
    undefine log_fetch;
    log_fetch.valid := false;
    undefine log_buf;
    log_buf.valid := false;
    log_buf.present[0] := false;
    log_buf.present[1] := false;
    undefine rp_rd;
    rp_rd.valid := false;
    for i : pend_t do
      undefine pend[i];
      pend[i].valid := false;
    end;
    undefine last;
    last.valid := false;
  end;
end;

-- ONE CLOCK EDGE

ruleset arrival : arrival_t; pick : pick_t; hold : boolean; start : boolean do
  rule "edge"
    phase != FINISHED
    & (mode = TRAFFIC_PERIODIC -> (period = 0 -> arrival = 0) & (period != 0 -> arrival = QUEUES))
    & (mode = TRAFFIC_SPARSE & !pipeline_empty() -> arrival = QUEUES)
    & (arrival < QUEUES -> bank_of(arrival) = 0)
    & (pick = 2 -> mode = TRAFFIC_SPARSE & phase = COPY)
    & (pick = 1 -> phase = COPY & !s1.valid & QUEUES = 3)
    & (phase != IDLE -> !start)
    & (hold -> mode = TRAFFIC_SPARSE & phase = COPY)
  ==>
  var
    shadow : set_t;
    wrote : array [set_t] of array [queue_t] of boolean;
    writers : array [set_t] of array [bank_t] of 0..4;
    readers : array [set_t] of array [bank_t] of 0..3;
    own_w : boolean;
    dir_w : boolean;
    rep_w : boolean;
    rep_drop : boolean;
    head : write_t;
    overflow : boolean;
    sc_bank : bank_t;
    sc_queue : queue_t;
    sc_step : boolean;
    sc_row : row_t;
    sc_next : row_t;
    sc_read : boolean;
    sc_word : record_t;
    sc_from_s5 : boolean;
    sc_from_cm : boolean;
    rp_issue : boolean;
    rp_half : half_t;
    rp_entry : entry_t;
    rp_read : boolean;
    rp_result : write_t;
    lf_issue : boolean;
    lf_row : 0..1;
    lf_clash : boolean;
    lane_word : record_t;
    next_s1 : event_t;
    next_s4 : event_t;
    next_s5 : event_t;
    src : event_t;
    matched : boolean;
    o : occ_t;
    copy_end : boolean;
    swap : boolean;
    p_after : 0..3;
  begin
    shadow := 1 - active;

    -- WRITES THAT LAND AT THIS EDGE
    for s : set_t do
      for q : queue_t do wrote[s][q] := false; end;
      for b : bank_t do
        writers[s][b] := 0;
        readers[s][b] := 0;
      end;
    end;

    own_w := s5.valid;
    dir_w := s5.valid & s5.mirror;
    if own_w then
      wrote[s5.set][s5.queue] := true;
      writers[s5.set][bank_of(s5.queue)] := writers[s5.set][bank_of(s5.queue)] + 1;
    end;
    if dir_w then
      wrote[1 - s5.set][s5.queue] := true;
      writers[1 - s5.set][bank_of(s5.queue)] := writers[1 - s5.set][bank_of(s5.queue)] + 1;
    end;
    if scan_wr.valid then
      wrote[shadow][scan_wr.queue] := true;
      writers[shadow][bank_of(scan_wr.queue)] := writers[shadow][bank_of(scan_wr.queue)] + 1;
    end;

    -- The replay write goes only into a free port, and is dropped once its queue is fresh.
    head := pend[0];
    rep_drop := head.valid & fresh[head.queue];
    rep_w := head.valid & !rep_drop & writers[shadow][bank_of(head.queue)] = 0;
    cover "replay write waits for a direct write" head.valid & !rep_drop & !rep_w;
    cover "pending replay write dropped as fresh" rep_drop;
    if rep_w then
      wrote[shadow][head.queue] := true;
      writers[shadow][bank_of(head.queue)] := 1;
    end;

    for s : set_t do
      for b : bank_t do
        assert writers[s][b] <= 1 "ownership: two writes to one record memory at one edge";
      end;
    end;

    overflow := append_now() & log_count = capacity();

    -- LANE READ, ISSUED FROM S1
    if s1.valid then
      readers[s1.set][bank_of(s1.queue)] := readers[s1.set][bank_of(s1.queue)] + 1;
      if wrote[s1.set][s1.queue] then
        undefine lane_word;
      else
        lane_word := mem[s1.set][s1.queue];
      end;
    end;

    -- SCAN READ, ON THE BANK THAT THE LANE LEAVES FREE
    sc_step := false;
    sc_read := false;
    if phase = COPY & pick != 2 then
      if s1.valid then
        sc_bank := 1 - bank_of(s1.queue);
      else
        sc_bank := pick;
      end;
      -- The first row at or after the cursor, wrapping round, that is not copied
      if !bank_empty(sc_bank) then
        for i : row_t do
          sc_row := (cursor[sc_bank] + i) % (rows_of(sc_bank) + 1);
          if !sc_read & !copied[queue_at(sc_bank, sc_row)] then
            sc_read := true;
            sc_step := true;
            sc_queue := queue_at(sc_bank, sc_row);
            sc_next := (sc_row + 1) % (rows_of(sc_bank) + 1);
          end;
        end;
        if sc_read then
          readers[active][sc_bank] := readers[active][sc_bank] + 1;
          if wrote[active][sc_queue] then
            undefine sc_word;
          else
            sc_word := mem[active][sc_queue];
          end;
        end;
      end;
    end;

    -- REPLAY: LOG WORD, THEN SHADOW RECORD
    rp_issue := false;
    rp_read := false;
    lf_issue := false;
    -- The replay runs from the first logging cycle, in copy and in replay. Under
    -- the free pattern it waits for the end of copy, to keep the state count down.
    -- The sparse pattern may also hold the replay back, which stands for port contention.
    if !hold & (phase = REPLAY | phase = COPY & mode != TRAFFIC_FREE) then
      if log_buf.present[0] | log_buf.present[1] then
        if log_buf.present[0] then rp_half := 0; else rp_half := 1; end;
        rp_entry := log_buf.half[rp_half];
        p_after := pend_count() + (rp_rd.valid ? 1 : 0) - ((rep_w | rep_drop) ? 1 : 0);
        if fresh[rp_entry.queue] then
          cover "logged delta skipped as fresh" true;
          rp_issue := true;
        elsif p_after <= 1 then
          rp_issue := true;
          rp_read := true;
          readers[shadow][bank_of(rp_entry.queue)] := readers[shadow][bank_of(rp_entry.queue)] + 1;
        end;
      elsif !log_fetch.valid & log_count > 0
            & (FAULT = 8 | !(append_now() & log_wr / 2 = log_rd / 2)) then
        lf_issue := true;
        lf_row := log_rd / 2;
        lf_clash := append_now() & !overflow & log_wr / 2 = lf_row;
      end;
    end;

    for s : set_t do
      for b : bank_t do
        assert readers[s][b] <= 1 "ownership: two reads of one record memory at one edge";
      end;
    end;

    -- Replay result, forwarded from the pending and the last-written registers.
    undefine rp_result;
    rp_result.valid := false;
    if rp_rd.valid & !fresh[rp_rd.queue] then
      matched := false;
      if pend[1].valid & pend[1].queue = rp_rd.queue then
        o := pend[1].occ;
        matched := true;
      elsif pend[0].valid & pend[0].queue = rp_rd.queue then
        o := pend[0].occ;
        matched := true;
      elsif FAULT != 2 & last.valid & last.queue = rp_rd.queue then
        cover "replay forwards from the last-written register" isundefined(rp_rd.word.occ);
        o := last.occ;
        matched := true;
      end;
      cover "replay forwards from a pending register" matched & !(last.valid & last.queue = rp_rd.queue);
      if !matched then
        assert !isundefined(rp_rd.word.occ) "replay: record read at the edge of its own write";
        o := rp_rd.word.occ;
      end;
      assert (o + 1) % OCC_MOD = rp_rd.after "order: replay result differs from the logged commit";
      rp_result.valid := true;
      rp_result.queue := rp_rd.queue;
      rp_result.occ := (o + 1) % OCC_MOD;
    end;

    -- JUDGE IN S4 TO S5, WITH THE LATE SELECT
    clear_event(next_s5);
    if s4.valid then
      next_s5 := s4;
      if s4.late & s5.valid & s5.queue = s4.queue then
        cover "late select from S5" s5.set = s4.set;
        cover "late select across the swap" s5.set != s4.set;
        if s5.set = s4.set then
          next_s5.rec := s5.rec;
        else
          next_s5.rec.occ := s5.rec.occ;
        end;
      end;
      assert !isundefined(next_s5.rec.occ) & !isundefined(next_s5.rec.minimum)
        "forwarding: judged record holds an undefined field";
      assert next_s5.rec.occ = ref[s4.queue] "order: event judged on a stale occupancy";
      assert next_s5.rec.minimum = truth_min(s4.set, s4.queue) "data: event judged on the wrong profile";
      o := next_s5.rec.occ;
      next_s5.old_occ := o;
      next_s5.rec.occ := (o + 1) % OCC_MOD;
      next_s5.logged := phase = COPY & copied[s4.queue];
      next_s5.mirror := phase = REPLAY | s4.set != active;
      undefine next_s5.late;
    end;

    -- FORWARD INTO S4 FROM S5, COMMIT AND RETIRE
    clear_event(next_s4);
    if s3.valid then
      next_s4 := s3;
      matched := false;
      if s5.valid & s5.queue = s3.queue then
        cover "forward from S5" true;
        src := s5;
        matched := true;
      elsif cm.valid & cm.queue = s3.queue then
        cover "forward from commit" true;
        src := cm;
        matched := true;
      elsif rt.valid & rt.queue = s3.queue then
        cover "forward from retire over an undefined word" isundefined(s3.rec.occ);
        src := rt;
        matched := true;
        if FAULT = 1 & src.set = s3.set then
          next_s4.rec.occ := src.rec.occ;
          matched := false;
        end;
      end;
      if matched then
        cover "forward across the swap" src.set != s3.set;
        if src.set = s3.set | FAULT = 5 then
          next_s4.rec := src.rec;
        else
          next_s4.rec.occ := src.rec.occ;
          next_s4.rec.minimum := new_min(s3.queue);
        end;
      end;
      next_s4.late := s4.valid & s4.queue = s3.queue;
    end;

    -- EVENT TAKEN
    clear_event(next_s1);
    if arrival != QUEUES then
      next_s1.valid := true;
      next_s1.queue := arrival;
      next_s1.set := active;
    end;

    -- SEQUENCER DECISIONS
    if FAULT = 6 then
      copy_end := phase = COPY & forall q : queue_t do copied[q] | (sc_read & q = sc_queue) end;
    else
      copy_end := phase = COPY & scan_done();
    end;
    swap := phase = REPLAY & !overflow & replay_empty();

    -- COMMIT
    if own_w then
      mem[s5.set][s5.queue].occ := s5.rec.occ;
      move_totals(total[s5.set], s5.old_occ, s5.rec.occ, s5.rec.minimum);
    end;
    if dir_w then
      mem[1 - s5.set][s5.queue].occ := s5.rec.occ;
      move_totals(total[1 - s5.set], s5.old_occ, s5.rec.occ, new_min(s5.queue));
      fresh[s5.queue] := true;
    end;
    cover "log append during replay" append_now() & phase = REPLAY;
    cover "log append while the replay runs in copy" append_now() & phase = COPY
                                                      & (rp_rd.valid | pend[0].valid);
    cover "direct write" dir_w & phase = REPLAY;
    cover "direct write of an old-set event after the swap" dir_w & phase = DRAIN;
    if append_now() then
      move_totals(total[shadow], s5.old_occ, s5.rec.occ, new_min(s5.queue));
      if !overflow then
        log[log_wr].queue := s5.queue;
        log[log_wr].after := s5.rec.occ;
        log_wr := (log_wr + 1) % capacity();
        log_count := log_count + 1;
      end;
    end;

    -- SCAN WRITE AND SPLIT
    if scan_wr.valid then
      mem[shadow][scan_wr.queue] := scan_wr.rec;
      move_totals(total[shadow], 0, scan_wr.rec.occ, scan_wr.rec.minimum);
    end;
    -- The word read at the last edge misses the lane writes of that edge and
    -- this one, those of the events now in commit and in S5. Neither event is
    -- logged, so the copy takes the occupancy of the younger that matches.
    if scan_rd.valid then
      scan_wr := scan_rd;
      scan_wr.rec.minimum := new_min(scan_rd.queue);
      sc_from_s5 := FAULT != 3 & s5.valid & s5.queue = scan_rd.queue;
      sc_from_cm := FAULT != 3 & FAULT != 4 & cm.valid & cm.queue = scan_rd.queue;
      cover "scan takes the occupancy from S5" sc_from_s5;
      cover "scan takes the occupancy from commit over an undefined word"
        sc_from_cm & !sc_from_s5 & isundefined(scan_rd.rec.occ);
      cover "scan takes S5 over a matching commit" sc_from_s5 & sc_from_cm;
      if sc_from_s5 & !(FAULT = 9 & sc_from_cm) then
        scan_wr.rec.occ := s5.rec.occ;
      elsif sc_from_cm then
        scan_wr.rec.occ := cm.rec.occ;
      end;
      if sc_from_s5 | sc_from_cm then
        assert scan_wr.rec.occ = ref[scan_rd.queue]
          "copy point: forwarded occupancy lacks a change that is not logged";
      else
        assert !isundefined(scan_rd.rec.occ) "copy point: copied word was read at the edge of a lane write";
        assert scan_rd.rec.occ = ref[scan_rd.queue] "copy point: copied word lacks a change that is not logged";
      end;
    else
      undefine scan_wr;
      scan_wr.valid := false;
    end;
    if sc_read then
      scan_rd.valid := true;
      scan_rd.queue := sc_queue;
      scan_rd.rec := sc_word;
      copied[sc_queue] := true;
    else
      undefine scan_rd;
      scan_rd.valid := false;
    end;
    if sc_step then
      cursor[sc_bank] := sc_next;
    end;

    -- REPLAY WRITE AND PENDING REGISTERS
    -- The last-written register only serves a read at the edge of the write, so it holds one cycle.
    if rep_w then
      mem[shadow][head.queue].occ := head.occ;
      last := head;
    else
      undefine last;
      last.valid := false;
    end;
    if rep_w | rep_drop then
      pend[0] := pend[1];
      undefine pend[1];
      pend[1].valid := false;
    end;
    if rp_result.valid then
      if !pend[0].valid then
        pend[0] := rp_result;
      else
        assert !pend[1].valid "replay: pending registers overrun";
        pend[1] := rp_result;
      end;
    end;
    if rp_read then
      rp_rd.valid := true;
      rp_rd.queue := rp_entry.queue;
      rp_rd.after := rp_entry.after;
      if wrote[shadow][rp_entry.queue] then
        undefine rp_rd.word;
      else
        rp_rd.word := mem[shadow][rp_entry.queue];
      end;
    else
      undefine rp_rd;
      rp_rd.valid := false;
    end;
    if rp_issue then
      log_buf.present[rp_half] := false;
      undefine log_buf.half[rp_half];
      undefine log[log_rd];
      log_rd := (log_rd + 1) % capacity();
      log_count := log_count - 1;
    end;
    if log_fetch.valid then
      for h : half_t do
        if log_fetch.present[h] then
          assert !isundefined(log_fetch.half[h].queue) "replay: log word read at the edge of an append";
        end;
      end;
      log_buf := log_fetch;
    end;
    if lf_issue then
      log_fetch.valid := true;
      for h : half_t do
        log_fetch.present[h] := (h = log_rd % 2) | (h = 1 & log_count >= 2);
        if lf_clash then
          undefine log_fetch.half[h];
        elsif log_fetch.present[h] then
          log_fetch.half[h] := log[2 * lf_row + h];
        else
          undefine log_fetch.half[h];
        end;
      end;
    else
      undefine log_fetch;
      log_fetch.valid := false;
    end;

    -- PIPELINE ADVANCE
    rt := cm;
    cm := s5;
    if cm.valid then
      undefine cm.old_occ;
      undefine cm.logged;
      undefine cm.mirror;
    end;
    s5 := next_s5;
    s4 := next_s4;
    s3 := s2;
    s2 := s1;
    if s1.valid then
      s2.rec := lane_word;
    end;
    s1 := next_s1;
    if s5.valid then
      ref[s5.queue] := s5.rec.occ;
    end;
    if mode = TRAFFIC_PERIODIC then
      period := (period + 1) % PERIOD;
    end;

    -- SEQUENCER
    switch phase
    case IDLE:
      if start then phase := START; end;
    case START:
      phase := COPY;
      total[shadow].reserved := 0;
      total[shadow].used := 0;
      for q : queue_t do
        copied[q] := false;
        fresh[q] := false;
      end;
    case COPY:
      if overflow then
        cover "overflow in copy" true;
        phase := DRAIN;
        drain := 0;
        result := RESULT_OVERFLOW;
      elsif copy_end then
        phase := REPLAY;
      end;
    case REPLAY:
      if overflow then
        cover "overflow in replay" true;
        phase := DRAIN;
        drain := 0;
        result := RESULT_OVERFLOW;
      elsif swap then
        cover "swap with events in flight" !pipeline_empty();
        cover "swap after four deltas" mode = TRAFFIC_SPARSE;
        for q : queue_t do
          assert !isundefined(mem[0][q].occ) & !isundefined(mem[1][q].occ)
            "data: undefined record at the swap";
          assert mem[0][q].occ = mem[1][q].occ "data: occupancies of the two sets differ at the swap";
          assert mem[1][q].minimum = new_min(q) "data: shadow record without the staging profile";
        end;
        assert totals_exact(0) "data: old set totals differ from its records at the swap";
        assert totals_exact(1) "data: shadow totals differ from the new split at the swap";
        active := 1 - active;
        phase := DRAIN;
        drain := 0;
        result := RESULT_SWAP;
      end;
    case DRAIN:
      if drain = DRAIN_CYCLES - 1 then
        assert result = RESULT_SWAP ->
               !((s2.valid & s2.set = 0) | (s3.valid & s3.set = 0) | (s4.valid & s4.set = 0)
               | (s5.valid & s5.set = 0) | (cm.valid & cm.set = 0) | (rt.valid & rt.set = 0))
          "drain: an event that read the old set is still in flight";
        phase := FINISHED;
        undefine drain;
      else
        drain := drain + 1;
      end;
    else
    end;
  end;
end;

-- PROPERTIES

invariant "data: active totals equal the split of the active records"
  totals_exact(active);

liveness "the migration ends"
  phase = IDLE | phase = DRAIN | phase = FINISHED;
