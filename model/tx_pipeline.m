-- ===========================================================================
-- tx_pipeline.m  Transmit pipeline and retry buffer, cycle by cycle
-- ===========================================================================

-- ===========================================================================
-- Sizes and options
-- ===========================================================================

const
  BEATS       : 8;
  SLOTS       : 2;
  WINDOW      : 4;
  SEQ_MOD     : 16;

  -- Egress may start a flit before the framer has written all of it.
  CUT_THROUGH : false;

  -- An ack that passes the replay pointer moves the pointer with it.
  ACK_MOVES_POINTER : true;

type
  seq_t    : 0..SEQ_MOD-1;
  beat_t   : 0..BEATS-1;
  count_t  : 0..BEATS;
  macro_t  : 0..1;
  slot_t   : 0..SLOTS-1;
  step_t   : 0..WINDOW;
  mode_t   : enum { IDLE, SEND_DATA, SEND_CREDIT };

  entry_t : record
    seq     : seq_t;
    written : count_t;
  end;

var
  -- retry buffer contents, for the checks only
  store       : array [macro_t] of array [slot_t] of entry_t;

  -- tx_framer
  framing     : boolean;
  frame_beat  : beat_t;
  frame_next  : seq_t;

  -- tx_egress
  mode        : mode_t;
  flit_seq    : seq_t;
  beat        : beat_t;
  next_seq    : seq_t;

  -- link_ctrl
  ack         : seq_t;

  -- receiver at the far end of the PHY
  rx_expected : seq_t;
  rx_nak      : boolean;
  progress    : boolean;
  stalled     : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function macro_of(s : seq_t) : macro_t;
begin
  return s % 2;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return (s / 2) % SLOTS;
end;

function distance(origin : seq_t; target : seq_t) : 0..SEQ_MOD-1;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function succ(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

-- Flit s is written and not yet acknowledged
function held(s : seq_t) : boolean;
begin
  return distance(succ(ack), s) < distance(succ(ack), frame_next);
end;

-- Egress may read beat 0 of flit s in this cycle
function ready(s : seq_t) : boolean;
begin
  if held(s) then
    return true;
  endif;
  if CUT_THROUGH & framing then
    return frame_next = s & frame_beat > 0;
  endif;
  return false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "link up"
  undefine store;
  framing := false;
  undefine frame_beat;
  frame_next := 0;
  mode := IDLE;
  undefine flit_seq;
  undefine beat;
  next_seq := 0;
  ack := SEQ_MOD - 1;
  rx_expected := 0;
  rx_nak := false;
  progress := false;
  stalled := false;
endstartstate;

-- ===========================================================================
-- One link cycle
-- ===========================================================================

-- Inputs: a beat from the fabric, a new nak, the replay timer, a credit-only
-- flit due, an ack advance, and a bad flit at the far receiver.
ruleset fabric_valid : boolean; nak_new : boolean; timer : boolean;
        credit_due : boolean; ack_step : step_t; corrupt : boolean do
rule "cycle"
  ack_step <= distance(succ(ack), rx_expected)
  & (timer -> next_seq != succ(ack))
==>
var boundary    : boolean;
var cut         : boolean;
var reading     : boolean;
var read_macro  : macro_t;
var write_macro : macro_t;
var write_slot  : slot_t;
var old         : entry_t;
var whole       : boolean;
var whole_seq   : seq_t;
begin
  progress := false;
  stalled := false;

  -- ack from the far receiver
  ack := (ack + ack_step) % SEQ_MOD;
  if ACK_MOVES_POINTER & distance(succ(ack), next_seq) > WINDOW then
    next_seq := succ(ack);
  endif;

  -- nak cuts at the next beat, timer waits for the boundary
  boundary := mode = IDLE;
  if !boundary then
    boundary := beat = BEATS - 1;
  endif;
  cut := false;
  if nak_new then
    next_seq := succ(ack);
    cut := !boundary;
  elsif timer & boundary then
    next_seq := succ(ack);
  endif;

  -- egress beat
  if boundary | cut then
    if ready(next_seq) then
      mode := SEND_DATA;
      flit_seq := next_seq;
      beat := 0;
      next_seq := succ(next_seq);
    elsif credit_due then
      mode := SEND_CREDIT;
      undefine flit_seq;
      beat := 0;
    else
      mode := IDLE;
      undefine flit_seq;
      undefine beat;
    endif;
  else
    beat := beat + 1;
  endif;

  reading := mode = SEND_DATA;
  whole := false;
  if reading then
    read_macro := macro_of(flit_seq);
    assert store[read_macro][slot_of(flit_seq)].seq = flit_seq
           "egress read another flit";
    assert store[read_macro][slot_of(flit_seq)].written > beat
           "egress read a beat not yet written";
    if beat = BEATS - 1 then
      whole := true;
      whole_seq := flit_seq;
    endif;
  endif;

  -- framer write, stalled by a read of the same macro
  if !framing & fabric_valid & distance(succ(ack), frame_next) < WINDOW then
    framing := true;
    frame_beat := 0;
  endif;
  if framing & fabric_valid then
    write_macro := macro_of(frame_next);
    write_slot := slot_of(frame_next);
    stalled := reading & read_macro = write_macro;
    if !stalled then
      assert !reading | read_macro != write_macro "read and write on one macro";
      if frame_beat = 0 then
        old := store[write_macro][write_slot];
        if !isundefined(old.seq) then
          assert !held(old.seq) "framer overwrote an unacknowledged flit";
        endif;
        store[write_macro][write_slot].seq := frame_next;
      endif;
      store[write_macro][write_slot].written := frame_beat + 1;
      if frame_beat = BEATS - 1 then
        framing := false;
        undefine frame_beat;
        frame_next := succ(frame_next);
      else
        frame_beat := frame_beat + 1;
      endif;
    endif;
  endif;

  -- far receiver
  if cut then
    rx_nak := true;
  endif;
  if whole then
    if whole_seq = rx_expected then
      if corrupt then
        rx_nak := true;
      else
        rx_expected := succ(rx_expected);
        rx_nak := false;
        progress := true;
      endif;
    elsif distance(rx_expected, whole_seq) < WINDOW then
      assert rx_nak "flit skipped on the PHY";
    endif;
  endif;
endrule;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "send pointer inside the window"
  distance(succ(ack), next_seq) <= WINDOW;

liveness "a new flit is accepted"
  progress;

cover "framer stalled by a read"
  stalled;

cover "credit-only flit sent"
  mode = SEND_CREDIT;
