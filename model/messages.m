-- ---------------------------------------------------------------------------
-- messages.m  Lane, rotation and output accumulation protocol
-- ---------------------------------------------------------------------------

-- Time is kept in encoder samples. One sample crosses one or more centres,
-- and cross[c] is the sample that crossed centre c. An event of interval t
-- is stamped at or after sample t and before sample t+1. Segment s is the
-- stage between centres s and s+1, so an event of segment s has pixels s
-- and s+1. Its segment lies between those of samples t and t+1, and events
-- are ordered by interval and then by segment.

const
  LANES         : 2;
  BINS          : 1;
  PIXELS        : 4;
  INFLIGHT      : 2;
  EVENTS        : 2;
  QDEPTH        : 1;
  HISTORY       : 1;
  JUMP          : 2;
  CMAX          : 8;

  -- The lane horizon takes every event still in the lane, late or not, as
  -- the lane horizon of the unit interfaces (5.4) does. The deadlock that
  -- this once caused needs a held lane, which no longer delays a sweep.
  HORIZON_HOLDS_LATE : false;

  -- A lane held for a pending bank reports the held event's stamp as its
  -- horizon and so delays every sweep. Turn on to show the deadlock when
  -- one sample crosses two centres.
  HELD_STAMP_HORIZON : false;

  -- A crossing that finds its bank already promised to a waiting pixel is
  -- held back. Turn off to report that case as an error instead.
  CROSSING_STALL     : true;

type
  lane_t  : 0..LANES-1;
  bin_t   : 0..BINS-1;
  bank_t  : 0..2;
  seg_t   : -1..PIXELS;
  stamp_t : -1..PIXELS;
  centre_t: 0..PIXELS;
  pix_t   : -1..PIXELS+1;
  map_t   : 0..PIXELS-1;
  slot_t  : 0..INFLIGHT-1;
  fill_t  : 0..INFLIGHT;
  qslot_t : 0..QDEPTH-1;
  qfill_t : 0..QDEPTH;
  count_t : 0..CMAX;
  weight_t: 1..2;

  line_t  : enum { ARMED, LINE, RETIRE, IDLE };
  act_t   : enum { ADD, CORRECT, HOLD, DROP };

  event_t : record
    t     : stamp_t;
    s     : seg_t;
    bin   : bin_t;
    split : boolean;
    late  : boolean;
    done0 : boolean;
  end;

  bankrow_t : record
    owned : boolean;
    pixel : pix_t;
    pend  : boolean;
    next  : pix_t;
  end;

  -- message records
  cmd_t : record
    valid : boolean;
    start : boolean;
    pixel : pix_t;
    bank  : bank_t;
    bin   : bin_t;
  end;

  corr_t : record
    valid  : boolean;
    pixel  : pix_t;
    lane   : lane_t;
    bin    : bin_t;
    weight : weight_t;
  end;

  note_t : record
    valid : boolean;
    pixel : pix_t;
  end;

  sweepview_t : record
    on    : boolean;
    pixel : pix_t;
    next  : 0..BINS;
  end;

  lane_state_t : record
    win      : array [slot_t] of event_t;
    wn       : fill_t;
    pipe     : array [slot_t] of event_t;
    pn       : fill_t;
    last_t   : stamp_t;
    last_s   : seg_t;
    sweep    : sweepview_t;
    word     : array [bank_t] of array [bin_t] of count_t;
  end;

var
  -- rotation
  lstate   : line_t;
  pos      : seg_t;
  nsmp     : stamp_t;
  cross    : array [centre_t] of stamp_t;
  tnow     : stamp_t;
  table    : array [bank_t] of bankrow_t;
  nsweep   : 0..PIXELS;
  sw_on    : boolean;
  sw_all   : boolean;
  sw_pixel : pix_t;
  sw_lane  : lane_t;
  sw_bin   : bin_t;

  -- lanes
  lane     : array [lane_t] of lane_state_t;
  produced : 0..EVENTS;

  -- output
  orec     : boolean;
  opixel   : pix_t;
  olane    : lane_t;
  obin     : bin_t;
  queue    : array [qslot_t] of corr_t;
  qn       : qfill_t;
  records  : 0..PIXELS;

  -- channels
  cmd_ch   : array [lane_t] of cmd_t;
  corr_ch  : array [lane_t] of corr_t;
  end_ch   : array [lane_t] of note_t;

  -- units added or corrected and not yet sent or dropped (an event is 2)
  owed     : array [map_t] of count_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function in_map(q: pix_t): boolean;
begin
  return q >= 0 & q < PIXELS;
end;

function bank_of(q: pix_t): bank_t;
begin
  return q % 3;
end;

function retiring(q: pix_t): boolean;
begin
  return lstate = RETIRE | lstate = IDLE | pos >= q + 1;
end;

function owns(q: pix_t): boolean;
begin
  return in_map(q) & table[bank_of(q)].owned & table[bank_of(q)].pixel = q;
end;

function waits(q: pix_t): boolean;
begin
  return in_map(q) & table[bank_of(q)].pend & table[bank_of(q)].next = q;
end;

-- segment of sample n
function seg_at(n: -1..PIXELS+1): seg_t;
var g: seg_t;
begin
  g := -1;
  for c: centre_t do
    if !isundefined(cross[c]) then
      if cross[c] <= n then g := c; endif;
    endif;
  endfor;
  return g;
end;

function earlier(t1: stamp_t; s1: seg_t; t2: stamp_t; s2: seg_t): boolean;
begin
  return t1 < t2 | (t1 = t2 & s1 < s2);
end;

-- The accumulator holds the whole event while either of its pixels waits
-- for a bank.
function held(l: lane_t): boolean;
var ev: event_t;
begin
  if lane[l].pn = 0 then
    return false;
  endif;
  ev := lane[l].pipe[0];
  return (!ev.done0 & waits(ev.s)) | (ev.split & waits(ev.s + 1));
end;

function lane_horizon(l: lane_t): stamp_t;
var h: stamp_t;
begin
  if HELD_STAMP_HORIZON & held(l) then
    return lane[l].pipe[0].t;
  endif;
  h := tnow;
  for i: slot_t do
    if i < lane[l].wn & (HORIZON_HOLDS_LATE | !lane[l].win[i].late) then
      if lane[l].win[i].t < h then h := lane[l].win[i].t; endif;
    endif;
    if i < lane[l].pn & (HORIZON_HOLDS_LATE | !lane[l].pipe[i].late) then
      if lane[l].pipe[i].t < h then h := lane[l].pipe[i].t; endif;
    endif;
  endfor;
  return h;
end;

-- A held lane lets every sweep pass. The held event's lower pixel is at
-- least two above the oldest retiring pixel, and the events behind it that
-- are not late lie no lower, so none of them has a share there.
function horizon_passed(l: lane_t; x: stamp_t): boolean;
begin
  return (!HELD_STAMP_HORIZON & held(l)) | lane_horizon(l) >= x;
end;

-- Share action at the slice's issue stage (interface 6.3)
function share_action(l: lane_t; q: pix_t; b: bin_t): act_t;
begin
  if lstate = IDLE | !in_map(q) then
    return DROP;
  endif;
  if owns(q) then
    if !retiring(q) then
      return ADD;
    endif;
    if lane[l].sweep.on & lane[l].sweep.pixel = q & b < lane[l].sweep.next then
      if corr_ch[l].valid then return HOLD; endif;
      return CORRECT;
    endif;
    return ADD;
  endif;
  if waits(q) then
    return HOLD;
  endif;
  return DROP;
end;

function next_action(l: lane_t): act_t;
begin
  if held(l) then
    return HOLD;
  endif;
  if lane[l].pipe[0].done0 then
    return share_action(l, lane[l].pipe[0].s + 1, lane[l].pipe[0].bin);
  endif;
  return share_action(l, lane[l].pipe[0].s, lane[l].pipe[0].bin);
end;

procedure pop_pipe(l: lane_t);
begin
  for i: slot_t do
    if i + 1 < lane[l].pn then
      lane[l].pipe[i] := lane[l].pipe[i + 1];
    endif;
  endfor;
  lane[l].pn := lane[l].pn - 1;
  undefine lane[l].pipe[lane[l].pn];
end;

procedure release_oldest(l: lane_t);
begin
  lane[l].pipe[lane[l].pn] := lane[l].win[0];
  lane[l].pn := lane[l].pn + 1;
  if isundefined(lane[l].last_t) then
    lane[l].last_t := lane[l].win[0].t;
    lane[l].last_s := lane[l].win[0].s;
  elsif earlier(lane[l].last_t, lane[l].last_s, lane[l].win[0].t, lane[l].win[0].s) then
    lane[l].last_t := lane[l].win[0].t;
    lane[l].last_s := lane[l].win[0].s;
  endif;
  for i: slot_t do
    if i + 1 < lane[l].wn then
      lane[l].win[i] := lane[l].win[i + 1];
    endif;
  endfor;
  lane[l].wn := lane[l].wn - 1;
  undefine lane[l].win[lane[l].wn];
end;

procedure apply_share(l: lane_t; q: pix_t; b: bin_t; w: weight_t; late: boolean);
var a: act_t;
begin
  a := share_action(l, q, b);
  assert a != HOLD "held share applied";
  assert late | !in_map(q) | a = ADD "share in time was not added";
  switch a
  case ADD:
    lane[l].word[bank_of(q)][b] := lane[l].word[bank_of(q)][b] + w;
    owed[q] := owed[q] + w;
  case CORRECT:
    corr_ch[l].valid  := true;
    corr_ch[l].pixel  := q;
    corr_ch[l].lane   := l;
    corr_ch[l].bin    := b;
    corr_ch[l].weight := w;
    owed[q] := owed[q] + w;
  case DROP:
  else
    error "unexpected share action";
  endswitch;
end;

function quiet(): boolean;
begin
  return qn = 0 & !orec
       & forall l: lane_t do
           lane[l].wn = 0 & lane[l].pn = 0
           & !cmd_ch[l].valid & !corr_ch[l].valid
           & !end_ch[l].valid
         endforall;
end;

-- ---------------------------------------------------------------------------
-- Output side of the header and sweep word paths
-- ---------------------------------------------------------------------------

procedure header(q: pix_t);
begin
  if orec | qn != 0 then
    error "record header while busy";
  endif;
  if q != records then
    error "pixel record out of order";
  endif;
  orec   := true;
  opixel := q;
  olane  := 0;
  obin   := 0;
end;

-- The last word ends the record, and the rotation then frees the bank,
-- hands it to a waiting pixel and tells every slice that the sweep ended.
procedure record_end();
var b: bank_t;
begin
  if !sw_on | !sw_all | opixel != sw_pixel then
    error "record end without its sweep";
  endif;
  b := bank_of(sw_pixel);
  table[b].owned := false;
  undefine table[b].pixel;
  if table[b].pend then
    table[b].owned := true;
    table[b].pixel := table[b].next;
    table[b].pend  := false;
    undefine table[b].next;
  endif;
  for l: lane_t do
    end_ch[l].valid := true;
    end_ch[l].pixel := sw_pixel;
  endfor;
  orec    := false;
  records := records + 1;
  nsweep  := nsweep + 1;
  sw_on   := false;
  sw_all  := false;
  undefine sw_pixel;
  undefine opixel;
  undefine olane;
  undefine obin;
  if nsweep = PIXELS then
    lstate := IDLE;
  endif;
end;

procedure sweep_word(l: lane_t; q: pix_t; e: bin_t; value: count_t);
begin
  if !orec | l != olane | e != obin | q != opixel then
    error "sweep word outside its record slot";
  endif;
  owed[q] := owed[q] - value;
  if obin = BINS - 1 then
    obin := 0;
    if olane = LANES - 1 then
      record_end();
    else
      olane := olane + 1;
    endif;
  else
    obin := obin + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  lstate := ARMED;
  undefine pos;
  undefine nsmp;
  undefine cross;
  undefine tnow;
  for b: bank_t do
    table[b].owned := false;
    table[b].pend  := false;
    undefine table[b].pixel;
    undefine table[b].next;
  endfor;
  nsweep := 0;
  sw_on  := false;
  sw_all := false;
  undefine sw_pixel;
  undefine sw_lane;
  undefine sw_bin;
  for l: lane_t do
    undefine lane[l];
    lane[l].wn       := 0;
    lane[l].pn       := 0;
    lane[l].sweep.on := false;
    for b: bank_t do
      for e: bin_t do
        lane[l].word[b][e] := 0;
      endfor;
    endfor;
    undefine cmd_ch[l];
    cmd_ch[l].valid  := false;
    undefine corr_ch[l];
    corr_ch[l].valid := false;
    undefine end_ch[l];
    end_ch[l].valid  := false;
  endfor;
  orec := false;
  undefine opixel;
  undefine olane;
  undefine obin;
  undefine queue;
  qn := 0;
  records := 0;
  produced := 0;
  for q: map_t do
    owed[q] := 0;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Rotation
-- ---------------------------------------------------------------------------

rule "line start"
  lstate = ARMED
==>
begin
  lstate := LINE;
  pos    := -1;
  nsmp   := -1;
  tnow   := -1;
  table[0].owned := true;
  table[0].pixel := 0;
end;

function crossing_free(step: 1..JUMP): boolean;
begin
  return !CROSSING_STALL
       | forall c: centre_t do
           (c > pos & c <= pos + step & c + 1 < PIXELS)
           -> !(table[bank_of(c + 1)].owned & table[bank_of(c + 1)].pend)
         endforall;
end;

-- One sample crosses up to JUMP centres, taken in order, and reaches the
-- lanes only after all of them.
ruleset step: 1..JUMP do
  rule "encoder sample"
    lstate = LINE & pos + step <= PIXELS & crossing_free(step)
  ==>
  var b: bank_t; last: centre_t;
  begin
    nsmp := nsmp + 1;
    last := pos + step;
    for c: centre_t do
      if c > pos & c <= last then
        cross[c] := nsmp;
        pos := c;

        -- assign pixel c+1
        if c + 1 < PIXELS then
          b := bank_of(c + 1);
          if !table[b].owned then
            table[b].owned := true;
            table[b].pixel := c + 1;
          else
            assert retiring(table[b].pixel) "bank reused while its pixel is active";
            if table[b].pend then
              error "second pending assignment on one bank";
            endif;
            table[b].pend := true;
            table[b].next := c + 1;
          endif;
        endif;
      endif;
    endfor;

    -- line end flushes every window
    if pos = PIXELS then
      lstate := RETIRE;
      for l: lane_t do
        while lane[l].wn > 0 do
          release_oldest(l);
        endwhile;
      endfor;
    endif;
  end;
endruleset;

rule "encoder time"
  lstate != ARMED & tnow < nsmp
==>
begin
  tnow := tnow + 1;
end;

rule "sweep start"
  !sw_on & nsweep < PIXELS & lstate != ARMED
  & retiring(nsweep) & owns(nsweep)
  & qn = 0 & !orec
  & forall l: lane_t do horizon_passed(l, cross[nsweep + 1]) endforall
==>
begin
  sw_on    := true;
  sw_all   := false;
  sw_pixel := nsweep;
  sw_lane  := 0;
  sw_bin   := 0;
  header(nsweep);
end;

-- Words return after a fixed latency, so the model keeps one command
-- outstanding at a time to give the output its words in command order.
-- Commands and sweep ends share one ordered path to each lane.
rule "sweep command"
  sw_on & !sw_all
  & forall l: lane_t do !cmd_ch[l].valid & !end_ch[l].valid endforall
==>
begin
  cmd_ch[sw_lane].valid := true;
  cmd_ch[sw_lane].start := sw_bin = 0;
  cmd_ch[sw_lane].pixel := sw_pixel;
  cmd_ch[sw_lane].bank  := bank_of(sw_pixel);
  cmd_ch[sw_lane].bin   := sw_bin;
  if sw_bin = BINS - 1 then
    sw_bin := 0;
    if sw_lane = LANES - 1 then
      sw_all := true;
      undefine sw_lane;
      undefine sw_bin;
    else
      sw_lane := sw_lane + 1;
    endif;
  else
    sw_bin := sw_bin + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Lanes
-- ---------------------------------------------------------------------------

-- An event of the newest interval lies in the newest sample's segment,
-- since the next sample is not known yet.
ruleset l: lane_t; t: stamp_t; s: seg_t; e: bin_t; split: boolean do
  rule "event arrives"
    (lstate = LINE | lstate = RETIRE)
    & produced < EVENTS
    & lane[l].wn + lane[l].pn < INFLIGHT
    & t <= nsmp & t + 2 >= nsmp
    & s >= seg_at(t)
    & ((t = nsmp & s = pos) | (t < nsmp & s <= seg_at(t + 1)))
==>
  var ev: event_t; k: fill_t;
  begin
    ev.t     := t;
    ev.s     := s;
    ev.bin   := e;
    ev.split := split;
    ev.late  := t < tnow
              | (!isundefined(lane[l].last_t) & earlier(t, s, lane[l].last_t, lane[l].last_s));
    ev.done0 := false;
    produced := produced + 1;

    -- sorted insert, oldest first
    k := lane[l].wn;
    while k > 0 & earlier(t, s, lane[l].win[k - 1].t, lane[l].win[k - 1].s) do
      lane[l].win[k] := lane[l].win[k - 1];
      k := k - 1;
    endwhile;
    lane[l].win[k] := ev;
    lane[l].wn := lane[l].wn + 1;
  end;
endruleset;

ruleset l: lane_t do
  -- A release at any time stands for a full window, SPAN and two later
  -- samples alike.
  rule "window release"
    lane[l].wn > 0
  ==>
  begin
    release_oldest(l);
  end;

  rule "interpolate old"
    lane[l].pn > 0
    & lane[l].pipe[0].late & !lane[l].pipe[0].done0
    & lane[l].pipe[0].t + HISTORY < nsmp
  ==>
  begin
    pop_pipe(l);
  end;

  rule "share issue"
    lane[l].pn > 0
    & (!lane[l].pipe[0].late | lane[l].pipe[0].done0 | lane[l].pipe[0].t + HISTORY >= nsmp)
    & next_action(l) != HOLD
  ==>
  var ev: event_t;
  begin
    ev := lane[l].pipe[0];
    if !ev.done0 then
      if ev.split then
        apply_share(l, ev.s, ev.bin, 1, ev.late);
        lane[l].pipe[0].done0 := true;
      else
        apply_share(l, ev.s, ev.bin, 2, ev.late);
        pop_pipe(l);
      endif;
    else
      apply_share(l, ev.s + 1, ev.bin, 1, ev.late);
      pop_pipe(l);
    endif;
  end;

  rule "sweep command received"
    cmd_ch[l].valid
  ==>
  var c: cmd_t;
  begin
    c := cmd_ch[l];
    if c.start then
      if lane[l].sweep.on then
        error "sweep start inside a sweep";
      endif;
      lane[l].sweep.on    := true;
      lane[l].sweep.pixel := c.pixel;
      lane[l].sweep.next  := 0;
    endif;
    if !lane[l].sweep.on | c.pixel != lane[l].sweep.pixel | c.bin != lane[l].sweep.next then
      error "sweep command out of order";
    endif;
    if !owns(c.pixel) | c.bank != bank_of(c.pixel) then
      error "sweep of a bank the pixel does not own";
    endif;

    -- read, emit, write zero
    undefine cmd_ch[l];
    cmd_ch[l].valid := false;
    lane[l].sweep.next := lane[l].sweep.next + 1;
    sweep_word(l, c.pixel, c.bin, lane[l].word[c.bank][c.bin]);
    lane[l].word[c.bank][c.bin] := 0;
  end;

  rule "sweep end received"
    end_ch[l].valid
  ==>
  begin
    if !lane[l].sweep.on | lane[l].sweep.pixel != end_ch[l].pixel | lane[l].sweep.next != BINS then
      error "sweep end the slice did not expect";
    endif;
    undefine lane[l].sweep;
    lane[l].sweep.on := false;
    undefine end_ch[l];
    end_ch[l].valid := false;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Output
-- ---------------------------------------------------------------------------

-- A correction that finds the queue full is dropped and counted, so the
-- queue never holds a lane.
ruleset l: lane_t do
  rule "correction request taken"
    corr_ch[l].valid
  ==>
  begin
    if qn < QDEPTH then
      queue[qn] := corr_ch[l];
      qn := qn + 1;
    else
      owed[corr_ch[l].pixel] := owed[corr_ch[l].pixel] - corr_ch[l].weight;
    endif;
    undefine corr_ch[l];
    corr_ch[l].valid := false;
  end;
endruleset;

rule "correction record sent"
  qn > 0 & !orec
==>
begin
  if queue[0].pixel >= records then
    error "correction before its pixel record";
  endif;
  owed[queue[0].pixel] := owed[queue[0].pixel] - queue[0].weight;
  for i: qslot_t do
    if i + 1 < qn then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  qn := qn - 1;
  undefine queue[qn];
end;

-- ---------------------------------------------------------------------------
-- End of map
-- ---------------------------------------------------------------------------

rule "map done"
  lstate = IDLE & quiet()
==>
begin
end;

invariant "every unit leaves exactly once"
  (lstate = IDLE & quiet())
  -> forall q: map_t do owed[q] = 0 endforall;

invariant "ownership"
  forall b: bank_t do
    (table[b].owned -> bank_of(table[b].pixel) = b)
    & (table[b].pend -> table[b].owned & bank_of(table[b].next) = b)
  endforall;

invariant "swept bins stay zero"
  forall l: lane_t do
    (lane[l].sweep.on & owns(lane[l].sweep.pixel))
    -> forall e: bin_t do
         e < lane[l].sweep.next -> lane[l].word[bank_of(lane[l].sweep.pixel)][e] = 0
       endforall
  endforall;
