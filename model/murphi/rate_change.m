-- =============================================================================
-- rate_change.m
-- Rate-change pipeline of one channel, cycle by cycle
-- =============================================================================

-- A rule is one clock edge of one domain, so the management and core edges
-- interleave freely. Inside an edge every register takes its next value from
-- the values before the edge. A row takes one core edge and a block has two
-- rows, the header row and one data row.

const
  ROWS      : 2;
  COUNTDOWN : 4;
  T_LOW     : 2;
  T_HIGH    : 5;

  -- Design choices, each true in the design. run.sh clears one at a time and
  -- expects the checker to fail.
  ENCODER_TAKES_DESCRIPTOR : true;
  REQUEST_CAPTURES_T_NEXT  : true;
  RESTART_KEEPS_RATE       : true;
  RESTART_ANNOUNCES_AGAIN  : true;

type
  -- 6 stands for every t that the image refuses
  t_value   : 2 .. 6;
  count_t   : 0 .. COUNTDOWN;
  row_t     : 0 .. ROWS - 1;
  outcome_t : enum { ACCEPTED, REFUSED };
  action_t  : enum { IDLE_CYCLE, WRITE_T_NEXT, WRITE_REQUEST, CLEAR_REFUSED };

  header_t : record
    t         : t_value;
    pending   : t_value;
    countdown : count_t;
    refused   : boolean;
  end;

  row_word_t : record
    valid      : boolean;
    row        : row_t;
    descriptor : t_value;
    header     : header_t;
  end;

var
  -- management domain
  t_next        : t_value;
  request_busy  : boolean;
  request_level : boolean;
  request_t     : t_value;
  refused       : boolean;
  ack_sync      : array [1 .. 2] of boolean;
  reset_sync    : array [1 .. 2] of boolean;

  -- core domain, rate control
  core_in_reset : boolean;
  request_sync  : array [1 .. 2] of boolean;
  held          : boolean;
  held_t        : t_value;
  ack_level     : boolean;
  outcome       : outcome_t;
  t_current     : t_value;
  t_pending     : t_value;
  countdown     : count_t;
  refused_since : boolean;

  -- core domain, row pipeline
  row           : row_t;
  framer_out    : row_word_t;
  encoder_t     : t_value;
  encoder_block : t_value;

  -- checker only
  faults_over   : boolean;
  written_t     : t_value;
  awaiting      : boolean;
  decided       : outcome_t;
  asked_t       : t_value;
  accepted_t    : t_value;
  watch_restart : boolean;
  watch_resume  : t_value;
  watch_count   : count_t;
  watch_pending : t_value;
  watch_t       : t_value;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function in_range(t : t_value) : boolean;
begin
  return t >= T_LOW & t <= T_HIGH;
end;

-- Far-end view of the header sequence. The far end restarts with the line,
-- so after a core restart it expects the t in use and a change that was in
-- progress announced again from countdown 4.
procedure watch_header(h : header_t);
begin
  if watch_restart then
    assert "restart changes the t in use" h.t = watch_t;
    if !isundefined(watch_resume) then
      assert "change in progress not announced again after a restart"
        h.countdown = COUNTDOWN & h.pending = watch_resume;
    end;
    watch_restart := false;
    undefine watch_resume;
  end;
  if watch_count = 0 then
    if h.countdown = COUNTDOWN then
      assert "countdown starts with another t shown" h.t = watch_t;
      watch_count   := COUNTDOWN;
      watch_pending := h.pending;
    else
      assert "countdown appears without a start" h.countdown = 0;
      assert "t changes without a countdown" h.t = watch_t;
      assert "pending t differs from t while idle" h.pending = h.t;
    end;
  else
    assert "countdown skips or repeats a value" h.countdown = watch_count - 1;
    assert "pending t changes during the countdown" h.pending = watch_pending;
    watch_count := h.countdown;
    if h.countdown = 0 then
      assert "new t does not take effect at countdown 0" h.t = watch_pending;
      undefine watch_pending;
    else
      assert "t changes before countdown 0" h.t = watch_t;
    end;
  end;
  watch_t := h.t;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "device reset"
begin
  t_next        := T_LOW;
  request_busy  := false;
  request_level := false;
  undefine request_t;
  refused       := false;
  for i : 1 .. 2 do
    ack_sync[i]     := false;
    reset_sync[i]   := false;
    request_sync[i] := false;
  end;

  core_in_reset := false;
  held          := false;
  undefine held_t;
  ack_level     := false;
  undefine outcome;
  t_current     := T_LOW;
  t_pending     := T_LOW;
  countdown     := 0;
  refused_since := false;

  row := 0;
  undefine framer_out;
  framer_out.valid := false;
  undefine encoder_t;
  undefine encoder_block;

  faults_over   := false;
  written_t     := T_LOW;
  awaiting      := false;
  undefine decided;
  undefine asked_t;
  accepted_t    := T_LOW;
  watch_restart := false;
  undefine watch_resume;
  watch_count   := 0;
  undefine watch_pending;
  watch_t       := T_LOW;
end;

-- -----------------------------------------------------------------------------
-- Management clock edge with one host action
-- -----------------------------------------------------------------------------

-- An access to the core page while the core is in reset returns FE and
-- changes nothing. A request that a core reset cuts off also ends with FE.
ruleset action : action_t; value : t_value do
rule "management edge"
  (action = WRITE_T_NEXT | value = T_LOW)
==>
var
  busy_before : boolean;
begin
  busy_before := request_busy;

  -- handshake
  if request_busy & request_level & ack_sync[2] then
    if isundefined(outcome) then
      cover "reply lost in a core restart" true;
    else
      assert "outcome read before the core decided" !isundefined(decided);
      assert "outcome differs from the decision" outcome = decided;
      if outcome = REFUSED then
        refused := true;
      end;
    end;
    request_level := false;
  elsif request_busy & request_level & reset_sync[2] then
    cover "request cut off after its decision" !awaiting;
    cover "request cut off before its decision" awaiting;
    awaiting      := false;
    request_level := false;
  elsif request_busy & !request_level & !ack_sync[2] then
    request_busy := false;
    undefine request_t;
    undefine decided;
    undefine asked_t;
  end;

  -- host access
  switch action
  case WRITE_T_NEXT:
    if !core_in_reset then
      t_next    := value;
      written_t := value;
    end;
  case WRITE_REQUEST:
    if busy_before then
      cover "refused while busy" true;
      refused := true;
    elsif !reset_sync[2] then
      request_busy  := true;
      request_level := true;
      request_t     := t_next;
      awaiting      := true;
      asked_t       := t_next;
    end;
  case CLEAR_REFUSED:
    refused := false;
  else
  end;

  ack_sync[2]   := ack_sync[1];
  ack_sync[1]   := ack_level;
  reset_sync[2] := reset_sync[1];
  reset_sync[1] := core_in_reset;
end;
end;

-- -----------------------------------------------------------------------------
-- Core clock edge, with or without a row-sequencer stall
-- -----------------------------------------------------------------------------

ruleset stall : boolean do
rule "core edge"
  !core_in_reset
==>
var
  header      : header_t;
  busy        : boolean;
  refuse_now  : boolean;
  held_before : boolean;
  coded_with  : t_value;
  next_out    : row_word_t;
  new_held    : boolean;
  new_ack     : boolean;
begin
  busy        := held | countdown > 0;
  held_before := held;
  new_held    := held;
  new_ack     := ack_level;
  refuse_now  := false;

  -- Request judged on arrival against the last header. An accepted request
  -- needs held clear, so held_t is never written and read in one edge.
  if request_sync[2] & !ack_level then
    assert "decision without a request" awaiting;
    if busy | !in_range(request_t) then
      cover "refused while a change is under way" busy;
      cover "refused for a t out of range" !busy;
      refuse_now := true;
      outcome    := REFUSED;
    else
      cover "change to the current t accepted" request_t = t_current;
      new_held   := true;
      held_t     := request_t;
      accepted_t := asked_t;
      outcome    := ACCEPTED;
    end;
    awaiting := false;
    decided  := outcome;
    new_ack  := true;
  end;
  if !request_sync[2] & ack_level then
    new_ack := false;
    undefine outcome;
  end;

  if !stall then
    -- framer
    undefine next_out;
    next_out.valid := true;
    next_out.row   := row;
    if row = 0 then
      if held_before then
        if REQUEST_CAPTURES_T_NEXT then
          t_pending := held_t;
        else
          t_pending := t_next;
        end;
        assert "accepted t is not the requested t" t_pending = accepted_t;
        countdown := COUNTDOWN;
        new_held  := false;
        undefine held_t;
      elsif countdown > 0 then
        countdown := countdown - 1;
        if countdown = 0 then
          cover "t changed" t_current != t_pending;
          cover "t changed to the highest t" t_pending = T_HIGH;
          t_current := t_pending;
        end;
      end;

      header.t         := t_current;
      header.pending   := t_pending;
      header.countdown := countdown;
      header.refused   := refused_since | refuse_now;
      watch_header(header);
      next_out.header     := header;
      next_out.descriptor := t_current;
      refused_since       := false;
    elsif refuse_now then
      refused_since := true;
    end;

    -- encoder, one row behind the framer. A live register is sampled after
    -- the framer's update, since the encoder's row still runs when the framer
    -- has moved on to the next header.
    if framer_out.valid then
      if framer_out.row = 0 then
        encoder_block := framer_out.header.t;
        if ENCODER_TAKES_DESCRIPTOR then
          encoder_t := framer_out.descriptor;
        end;
      end;
      if ENCODER_TAKES_DESCRIPTOR then
        coded_with := encoder_t;
      else
        coded_with := t_current;
      end;
      assert "row coded with another t than its header shows"
        coded_with = encoder_block;
    end;

    framer_out := next_out;
    row := (row + 1) % ROWS;
  elsif refuse_now then
    refused_since := true;
  end;

  held      := new_held;
  ack_level := new_ack;
  request_sync[2] := request_sync[1];
  request_sync[1] := request_level;
end;
end;

-- -----------------------------------------------------------------------------
-- Core restart at any point, until faults stop for good
-- -----------------------------------------------------------------------------

rule "faults stop"
  !faults_over
==>
begin
  faults_over := true;
end;

-- The framer restarts at a header and the encoder with B(-1) = 0. The rate
-- registers and T_NEXT are on the device reset, and a countdown becomes a
-- held request, so block 0 announces the change again. The core half of the
-- handshake is on the core reset.
rule "core restart"
  !faults_over & !core_in_reset
==>
begin
  cover "core restart during a countdown" countdown > 0;
  cover "core restart with a request held" held;
  cover "core restart with a decision not yet read" ack_level;
  core_in_reset := true;

  if held then
    watch_resume := held_t;
  elsif countdown > 0 then
    watch_resume := t_pending;
  else
    undefine watch_resume;
  end;
  watch_restart := true;
  watch_count   := 0;
  undefine watch_pending;

  row := 0;
  undefine framer_out;
  framer_out.valid := false;
  undefine encoder_t;
  undefine encoder_block;

  if !RESTART_KEEPS_RATE then
    t_current     := T_LOW;
    t_pending     := T_LOW;
    countdown     := 0;
    held          := false;
    undefine held_t;
    refused_since := false;
  elsif !RESTART_ANNOUNCES_AGAIN then
    if held then
      t_pending := held_t;
      held      := false;
      undefine held_t;
    end;
    t_current := t_pending;
    countdown := 0;
  elsif countdown > 0 then
    held      := true;
    held_t    := t_pending;
    countdown := 0;
  end;

  for i : 1 .. 2 do
    request_sync[i] := false;
  end;
  ack_level := false;
  undefine outcome;
end;

-- The reset is held for far longer than the management side takes to see it
-- and cut off a request, so the core never sees that request again.
rule "core reset release"
  core_in_reset & reset_sync[2] & !request_level
==>
begin
  core_in_reset := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "T_NEXT differs from the value written"
  t_next = written_t;

liveness "every request completes once faults stop"
  !faults_over | !request_busy;

liveness "every countdown completes once faults stop"
  !faults_over | countdown = 0;
