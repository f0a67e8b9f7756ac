-- ===========================================================================
-- link_messages.m  Link protocol messages between two ports
-- ===========================================================================

-- ===========================================================================
-- Sizes and options
-- ===========================================================================

const
  SEQ_MOD      : 4;
  WINDOW       : 2;
  NVC          : 1;
  SHARED_SLOTS : 1;
  CREDIT_MOD   : 2;
  NAK_MOD      : 4;
  SESSIONS     : 3;
  QUEUE_DEPTH  : 1;

  -- One run has PHY faults and no reset, the other resets and no fault.
  -- Each fault or reset can come at any time.
  RESETS       : true;
  RESET_BUDGET : 1;
  FAULT_BUDGET : 1;

  -- Data flows from port 0 to port 1 only unless this is set.
  DATA_BOTH    : false;

  -- Keep-alive timer running (register value other than 0)
  KEEPALIVE    : true;

  -- A flit with a corrupted phy_rx_sof vanishes without an error.
  FLIT_LOSS    : true;

  -- Header resend on a duplicate, and on a nak with nothing to replay
  DUP_REFRESH  : false;
  NAK_REFRESH  : false;

type
  end_t     : 0..1;
  seq_t     : 0..SEQ_MOD-1;
  nak_t     : 0..NAK_MOD-1;
  session_t : scalarset(SESSIONS);
  credit_t  : 0..CREDIT_MOD-1;
  vc_t      : 0..NVC-1;
  depth_t   : 0..QUEUE_DEPTH;
  window_t  : 0..WINDOW;
  held_t    : 0..SHARED_SLOTS+1;

  color_t   : enum { WHITE, RED, BLUE };
  link_t    : enum { DOWN, INIT, UP };
  kind_t    : enum { DATA, CREDIT, INIT_FLIT };
  health_t  : enum { GOOD, BAD_HEAD, BAD_TAIL };

  slot_t : record
    vc     : vc_t;
    shared : boolean;
    color  : color_t;
  end;

  header_t : record
    ack          : seq_t;
    nak          : boolean;
    nak_id       : nak_t;
    limit        : array [vc_t] of credit_t;
    shared_limit : credit_t;
  end;

  flit_t : record
    health     : health_t;
    kind       : kind_t;
    seq        : seq_t;
    slot       : slot_t;
    hdr        : header_t;
    session    : session_t;
    echo_valid : boolean;
    echo       : session_t;
  end;

  queue_t : record
    count : depth_t;
    item  : array [0..QUEUE_DEPTH-1] of flit_t;
  end;

  fifo_t : record
    count : held_t;
    item  : array [0..SHARED_SLOTS] of slot_t;
  end;

  port_t : record
    link          : link_t;
    session       : session_t;
    partner_known : boolean;
    partner       : session_t;
    got_echo      : boolean;
    sent_echo     : boolean;
    heard         : boolean;
    answer        : boolean;

    -- transmitter
    acked         : seq_t;
    unacked       : window_t;
    sent          : window_t;
    retry         : array [0..WINDOW-1] of slot_t;
    last_nak_id   : nak_t;
    used          : array [vc_t] of credit_t;
    shared_used   : credit_t;
    limit         : array [vc_t] of credit_t;
    shared_limit  : credit_t;

    -- receiver
    expected      : seq_t;
    nak           : boolean;
    nak_id        : nak_t;
    held          : array [vc_t] of fifo_t;
    grant         : array [vc_t] of credit_t;
    shared_grant  : credit_t;
    dirty         : boolean;
  end;

  -- Ghost record of the marked flits of one direction
  mark_t : record
    given   : array [color_t] of boolean;
    got     : array [color_t] of boolean;
    lost    : array [color_t] of boolean;
    red_vc  : vc_t;
  end;

var
  port    : array [end_t] of port_t;
  channel : array [end_t] of queue_t;
  mark    : array [end_t] of mark_t;

  -- Sessions each port has had, so that none is reused
  history : array [end_t] of array [session_t] of boolean;

  -- Faults and resets still allowed
  faults  : 0..FAULT_BUDGET;
  resets  : 0..RESET_BUDGET;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function sends_data(e : end_t) : boolean;
begin
  return e = 0 | DATA_BOTH;
end;

function buffer_empty(e : end_t) : boolean;
begin
  for v : vc_t do
    if port[e].held[v].count != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function reserved_held(e : end_t; v : vc_t) : held_t;
var n : held_t;
begin
  n := 0;
  for i : 0..SHARED_SLOTS do
    if i < port[e].held[v].count then
      if !port[e].held[v].item[i].shared then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function shared_held(e : end_t) : held_t;
var n : held_t;
begin
  n := 0;
  for v : vc_t do
    for i : 0..SHARED_SLOTS do
      if i < port[e].held[v].count then
        if port[e].held[v].item[i].shared then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function header_of(e : end_t) : header_t;
var h : header_t;
begin
  h.ack := (port[e].expected + SEQ_MOD - 1) % SEQ_MOD;
  h.nak := port[e].nak;
  if port[e].nak then
    h.nak_id := port[e].nak_id;
  else
    undefine h.nak_id;
  endif;
  for v : vc_t do
    h.limit[v] := port[e].grant[v];
  endfor;
  h.shared_limit := port[e].shared_grant;
  return h;
end;

procedure push(e : end_t; f : flit_t);
begin
  channel[e].item[channel[e].count] := f;
  channel[e].count := channel[e].count + 1;
end;

procedure remove(e : end_t; i : 0..QUEUE_DEPTH-1);
begin
  for j : 0..QUEUE_DEPTH-1 do
    if j >= i & j + 1 < channel[e].count then
      channel[e].item[j] := channel[e].item[j + 1];
    endif;
  endfor;
  channel[e].count := channel[e].count - 1;
  undefine channel[e].item[channel[e].count];
end;

-- ===========================================================================
-- Marked flits and their loss
-- ===========================================================================

procedure lose_retry(e : end_t);
begin
  if port[e].link != UP then
    return;
  endif;
  for i : 0..WINDOW-1 do
    if i < port[e].unacked then
      if port[e].retry[i].color != WHITE then
        mark[e].lost[port[e].retry[i].color] := true;
      endif;
    endif;
  endfor;
end;

procedure lose_held(e : end_t);
begin
  for v : vc_t do
    for i : 0..SHARED_SLOTS do
      if i < port[e].held[v].count then
        if port[e].held[v].item[i].color != WHITE then
          mark[other(e)].lost[port[e].held[v].item[i].color] := true;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure deliver_check(d : end_t; c : color_t);
begin
  if c = RED then
    assert !mark[d].got[RED] "red flit delivered twice";
    assert !mark[d].got[BLUE] "red flit delivered after blue";
    mark[d].got[RED] := true;
  elsif c = BLUE then
    assert !mark[d].got[BLUE] "blue flit delivered twice";
    assert mark[d].got[RED] | mark[d].lost[RED] "blue flit delivered but red lost without a reset";
    mark[d].got[BLUE] := true;
  endif;
end;

-- True when no copy of a marked flit of direction d is left
function marks_gone(d : end_t) : boolean;
begin
  for i : 0..WINDOW-1 do
    if port[d].link = UP then
      if i < port[d].unacked then
        if port[d].retry[i].color != WHITE then
          return false;
        endif;
      endif;
    endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < channel[d].count then
      if channel[d].item[i].health = GOOD then
        if channel[d].item[i].kind = DATA then
          if channel[d].item[i].slot.color != WHITE then
            return false;
          endif;
        endif;
      endif;
    endif;
  endfor;
  for v : vc_t do
    for i : 0..SHARED_SLOTS do
      if i < port[other(d)].held[v].count then
        if port[other(d)].held[v].item[i].color != WHITE then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- ===========================================================================
-- Port state changes
-- ===========================================================================

procedure clear_link_state(e : end_t);
begin
  undefine port[e].acked;
  undefine port[e].unacked;
  undefine port[e].sent;
  undefine port[e].retry;
  undefine port[e].last_nak_id;
  undefine port[e].used;
  undefine port[e].shared_used;
  undefine port[e].limit;
  undefine port[e].shared_limit;
  undefine port[e].expected;
  undefine port[e].nak;
  undefine port[e].nak_id;
  undefine port[e].grant;
  undefine port[e].shared_grant;
  undefine port[e].dirty;
  undefine port[e].heard;
  undefine port[e].answer;
end;

procedure reset_port(e : end_t; s : session_t);
begin
  lose_retry(e);
  lose_held(e);
  port[e].link := DOWN;
  port[e].session := s;
  undefine port[e].partner_known;
  undefine port[e].partner;
  undefine port[e].got_echo;
  undefine port[e].sent_echo;
  clear_link_state(e);
  for v : vc_t do
    port[e].held[v].count := 0;
    undefine port[e].held[v].item;
  endfor;
end;

procedure restart_port(e : end_t);
begin
  lose_retry(e);
  port[e].link := INIT;
  port[e].sent_echo := false;
  port[e].got_echo := false;
  clear_link_state(e);
end;

procedure go_up(e : end_t);
begin
  port[e].link := UP;
  undefine port[e].got_echo;
  undefine port[e].sent_echo;
  port[e].heard := false;
  port[e].answer := false;
  port[e].acked := SEQ_MOD - 1;
  port[e].unacked := 0;
  port[e].sent := 0;
  undefine port[e].retry;
  port[e].last_nak_id := 0;
  for v : vc_t do
    port[e].used[v] := 0;
    port[e].limit[v] := 1;
    port[e].grant[v] := 1;
  endfor;
  port[e].shared_used := 0;
  port[e].shared_limit := SHARED_SLOTS;
  port[e].shared_grant := SHARED_SLOTS;
  port[e].expected := 0;
  port[e].nak := false;
  port[e].nak_id := 0;

  -- credit-only flit after going up
  port[e].dirty := true;
end;

procedure receive_error(e : end_t);
begin
  -- no replay to ask for on a direction without data
  if !sends_data(other(e)) then
    return;
  endif;
  if !port[e].nak then
    port[e].nak := true;
    port[e].nak_id := (port[e].nak_id + 1) % NAK_MOD;
    port[e].dirty := true;
  endif;
end;

procedure apply_header(e : end_t; h : header_t);
var delta : 0..SEQ_MOD-1;
var room : credit_t;
begin
  -- ack
  delta := (h.ack + SEQ_MOD - port[e].acked) % SEQ_MOD;
  assert delta <= port[e].unacked "ack outside the unacknowledged window";
  if delta > 0 then
    for i : 0..WINDOW-1 do
      if i + delta < port[e].unacked then
        port[e].retry[i] := port[e].retry[i + delta];
      endif;
    endfor;
    port[e].unacked := port[e].unacked - delta;
    for i : 0..WINDOW-1 do
      if i >= port[e].unacked then
        undefine port[e].retry[i];
      endif;
    endfor;
    if port[e].sent > delta then
      port[e].sent := port[e].sent - delta;
    else
      port[e].sent := 0;
    endif;
    port[e].acked := h.ack;
  endif;

  -- nak, once per identifier
  if h.nak then
    if h.nak_id != port[e].last_nak_id then
      port[e].last_nak_id := h.nak_id;
      port[e].sent := 0;
      if NAK_REFRESH & port[e].unacked = 0 then
        port[e].dirty := true;
      endif;
    endif;
  endif;

  -- credit limits
  for v : vc_t do
    room := (h.limit[v] + CREDIT_MOD - port[e].used[v]) % CREDIT_MOD;
    assert room <= 1 "reserved limit beyond the free slot";
    port[e].limit[v] := h.limit[v];
  endfor;
  room := (h.shared_limit + CREDIT_MOD - port[e].shared_used) % CREDIT_MOD;
  assert room <= SHARED_SLOTS "shared limit beyond the shared pool";
  port[e].shared_limit := h.shared_limit;
end;

procedure accept_data(e : end_t; s : slot_t);
var n : held_t;
begin
  if s.shared then
    assert shared_held(e) < SHARED_SLOTS "shared pool overrun";
  else
    assert reserved_held(e, s.vc) = 0 "reserved slot overrun";
  endif;
  n := port[e].held[s.vc].count;
  port[e].held[s.vc].item[n] := s;
  port[e].held[s.vc].count := n + 1;
  port[e].expected := (port[e].expected + 1) % SEQ_MOD;
  port[e].nak := false;
  port[e].dirty := true;
end;

-- ===========================================================================
-- Receive rules
-- ===========================================================================

procedure receive_init(e : end_t; f : flit_t);
var own_echo : boolean;
begin
  own_echo := f.echo_valid;
  if own_echo then
    own_echo := f.echo = port[e].session;
  endif;

  if port[e].link = INIT then
    if !port[e].partner_known then
      port[e].partner_known := true;
      port[e].partner := f.session;
    elsif port[e].partner != f.session then
      -- New partner session: the echo sent so far names the old one.
      port[e].partner := f.session;
      port[e].sent_echo := false;
      port[e].got_echo := false;
    endif;
    if own_echo then
      port[e].got_echo := true;
    endif;
  else
    if port[e].partner = f.session & own_echo then
      if !port[e].heard then
        port[e].answer := true;
      endif;
    else
      port[e].partner := f.session;
      restart_port(e);
      port[e].got_echo := own_echo;
    endif;
  endif;
end;

procedure receive(e : end_t; f : flit_t);
var delta : 0..SEQ_MOD-1;
begin
  if port[e].link = DOWN then
    return;
  endif;

  if f.health = BAD_HEAD then
    if port[e].link = UP then
      receive_error(e);
    endif;
    return;
  endif;

  if f.kind = INIT_FLIT then
    if f.health = GOOD then
      receive_init(e, f);
    elsif port[e].link = UP then
      receive_error(e);
    endif;
    return;
  endif;

  if port[e].link = INIT then
    return;
  endif;

  -- chunk 0 good on a data or credit-only flit
  apply_header(e, f.hdr);

  if f.kind = CREDIT then
    if f.health = GOOD then
      port[e].heard := true;
    else
      receive_error(e);
    endif;
    return;
  endif;

  delta := (f.seq + SEQ_MOD - port[e].expected) % SEQ_MOD;
  assert delta < WINDOW | delta >= SEQ_MOD - WINDOW "data sequence outside the window";
  if f.health = GOOD then
    port[e].heard := true;
    if delta = 0 then
      accept_data(e, f.slot);
    elsif delta >= SEQ_MOD / 2 then
      if DUP_REFRESH then
        port[e].dirty := true;
      endif;
    else
      receive_error(e);
    endif;
  else
    if delta = 0 & port[e].nak then
      -- expected flit failed after a good chunk 0
      port[e].nak_id := (port[e].nak_id + 1) % NAK_MOD;
      port[e].dirty := true;
    else
      receive_error(e);
    endif;
  endif;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

ruleset s0 : session_t; s1 : session_t; faulty : boolean do
startstate "both ports down"
  undefine port;
  undefine channel;
  for e : end_t do
    port[e].link := DOWN;
    port[e].session := e = 0 ? s0 : s1;
    for s : session_t do
      history[e][s] := s = port[e].session;
    endfor;
    for v : vc_t do
      port[e].held[v].count := 0;
    endfor;
    channel[e].count := 0;
    for c : color_t do
      mark[e].given[c] := false;
      mark[e].got[c] := false;
      mark[e].lost[c] := false;
    endfor;
    undefine mark[e].red_vc;
  endfor;
  faults := faulty ? FAULT_BUDGET : 0;
  resets := faulty | !RESETS ? 0 : RESET_BUDGET;
endstartstate;
endruleset;

-- ===========================================================================
-- Rules of each port
-- ===========================================================================

ruleset e : end_t do

  -- Reset and bring-up

  -- A reset never reuses a session of the same port, because the 4-bit
  -- epoch wraps only after 16 resets. Flits already on their way to the
  -- port land during its reset and are ignored, because the reset outlasts
  -- the PHY latency.
  ruleset s : session_t do
    rule "reset"
      RESETS & resets > 0 & port[e].link != DOWN & !history[e][s]
    ==>
      resets := resets - 1;
      reset_port(e, s);
      history[e][s] := true;
      channel[other(e)].count := 0;
      undefine channel[other(e)].item;
    endrule;
  endruleset;

  -- The reset outlasts the channel, so the port leaves DOWN only after
  -- its last flit has landed.
  rule "leave down"
    port[e].link = DOWN & channel[e].count = 0
  ==>
    port[e].link := INIT;
    port[e].partner_known := false;
    port[e].got_echo := false;
    port[e].sent_echo := false;
  endrule;

  rule "send init"
    port[e].link = INIT & channel[e].count < QUEUE_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.health := GOOD;
    f.kind := INIT_FLIT;
    f.session := port[e].session;
    f.echo_valid := port[e].partner_known & buffer_empty(e);
    if f.echo_valid then
      f.echo := port[e].partner;
      port[e].sent_echo := true;
    endif;
    push(e, f);
  endrule;

  rule "go up"
    port[e].link = INIT & port[e].got_echo & port[e].sent_echo
  ==>
    go_up(e);
  endrule;

  rule "answer init"
    port[e].link = UP & port[e].answer & channel[e].count < QUEUE_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.health := GOOD;
    f.kind := INIT_FLIT;
    f.session := port[e].session;
    f.echo_valid := true;
    f.echo := port[e].partner;
    push(e, f);
    port[e].answer := false;
  endrule;

  -- Transmitter

  ruleset v : vc_t; c : color_t do
    rule "fabric gives a flit"
      port[e].link = UP & sends_data(e) & port[e].unacked < WINDOW
      & ((c = WHITE & mark[e].given[BLUE])
         | (c = RED & !mark[e].given[RED])
         | (c = BLUE & mark[e].given[RED] & !mark[e].given[BLUE] & mark[e].red_vc = v))
      & (port[e].limit[v] != port[e].used[v]
         | port[e].shared_limit != port[e].shared_used)
    ==>
    var s : slot_t;
    begin
      s.vc := v;
      s.color := c;
      s.shared := port[e].limit[v] = port[e].used[v];
      if s.shared then
        port[e].shared_used := (port[e].shared_used + 1) % CREDIT_MOD;
      else
        port[e].used[v] := (port[e].used[v] + 1) % CREDIT_MOD;
      endif;
      port[e].retry[port[e].unacked] := s;
      port[e].unacked := port[e].unacked + 1;
      if c != WHITE then
        mark[e].given[c] := true;
        if c = RED then
          mark[e].red_vc := v;
        endif;
      endif;
    endrule;
  endruleset;

  rule "send data flit"
    port[e].link = UP & port[e].sent < port[e].unacked
    & channel[e].count < QUEUE_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.health := GOOD;
    f.kind := DATA;
    f.seq := (port[e].acked + 1 + port[e].sent) % SEQ_MOD;
    f.slot := port[e].retry[port[e].sent];
    f.hdr := header_of(e);
    push(e, f);
    port[e].sent := port[e].sent + 1;
    port[e].dirty := false;
  endrule;

  -- The keep-alive interval is longer than the channel, so the timer
  -- expires only with the channel empty. Only the receiving port runs it,
  -- because the header of the data sender never changes here.
  rule "send credit-only flit"
    port[e].link = UP & port[e].sent = port[e].unacked
    & (port[e].dirty | (KEEPALIVE & channel[e].count = 0 & sends_data(other(e))))
    & channel[e].count < QUEUE_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.health := GOOD;
    f.kind := CREDIT;
    f.hdr := header_of(e);
    push(e, f);
    port[e].dirty := false;
  endrule;

  rule "replay timer"
    port[e].link = UP & port[e].unacked > 0 & port[e].sent > 0
  ==>
    port[e].sent := 0;
  endrule;

  -- Receiver

  rule "receive flit"
    channel[other(e)].count > 0
  ==>
  var f : flit_t;
  begin
    f := channel[other(e)].item[0];
    remove(other(e), 0);
    receive(e, f);
  endrule;

  ruleset v : vc_t do
    rule "fabric takes a flit"
      port[e].link != DOWN & port[e].held[v].count > 0
    ==>
    var s : slot_t;
    begin
      s := port[e].held[v].item[0];
      for i : 0..SHARED_SLOTS-1 do
        if i + 1 < port[e].held[v].count then
          port[e].held[v].item[i] := port[e].held[v].item[i + 1];
        endif;
      endfor;
      port[e].held[v].count := port[e].held[v].count - 1;
      undefine port[e].held[v].item[port[e].held[v].count];
      deliver_check(other(e), s.color);
      if port[e].link = UP then
        if s.shared then
          port[e].shared_grant := (port[e].shared_grant + 1) % CREDIT_MOD;
        else
          port[e].grant[v] := (port[e].grant[v] + 1) % CREDIT_MOD;
        endif;
        port[e].dirty := true;
      endif;
    endrule;
  endruleset;

  -- Marked flits of this direction settled: start a new pair
  rule "new marked pair"
    mark[e].given[BLUE]
    & (mark[e].got[RED] | mark[e].lost[RED])
    & (mark[e].got[BLUE] | mark[e].lost[BLUE])
    & marks_gone(e)
  ==>
    for c : color_t do
      mark[e].given[c] := false;
      mark[e].got[c] := false;
      mark[e].lost[c] := false;
    endfor;
    undefine mark[e].red_vc;
  endrule;

  -- Channel faults

  ruleset i : 0..QUEUE_DEPTH-1 do
    rule "corrupt chunk 0"
      faults > 0 & i < channel[e].count & channel[e].item[i].health != BAD_HEAD
    ==>
      faults := faults - 1;
      undefine channel[e].item[i];
      channel[e].item[i].health := BAD_HEAD;
    endrule;

    rule "corrupt a later chunk or cut"
      faults > 0 & i < channel[e].count & channel[e].item[i].health = GOOD
    ==>
      faults := faults - 1;
      channel[e].item[i].health := BAD_TAIL;
      undefine channel[e].item[i].slot;
      undefine channel[e].item[i].session;
      undefine channel[e].item[i].echo_valid;
      undefine channel[e].item[i].echo;
    endrule;

    rule "lose flit"
      FLIT_LOSS & faults > 0 & i < channel[e].count
    ==>
      faults := faults - 1;
      remove(e, i);
    endrule;
  endruleset;

endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

cover "both ports up"
  port[0].link = UP & port[1].link = UP;

cover "blue flit delivered"
  mark[0].got[BLUE];

cover "receiver in the nak state"
  port[1].link = UP & port[1].nak;

cover "marked flit lost by a reset"
  mark[0].lost[RED] | mark[0].lost[BLUE];
