-- =============================================================================
-- rate_change.m
-- Rate-change pipeline of one channel, cycle by cycle
-- =============================================================================

-- A rule is one clock edge of one domain, so the management and core edges
-- interleave freely. Inside an edge every register takes its next value from
-- the values before the edge. A row takes one core edge and a block has two
-- rows, the header row and one data row. Headers wait on the line in order
-- and reach the far end in a rule of their own.

const
  ROWS       : 2;
  COUNTDOWN  : 4;
  T_LOW      : 2;
  T_HIGH     : 5;
  LINE_DEPTH : 3;

  -- Design choices, each true in the design. run.sh clears one at a time and
  -- expects the checker to fail.
  ENCODER_TAKES_DESCRIPTOR : true;
  REQUEST_CAPTURES_T_NEXT  : true;
  RESTART_KEEPS_RATE       : true;
  RESTART_ANNOUNCES_AGAIN  : true;
  RESTART_UNDOES_CHANGE    : true;

type
  -- 6 stands for every t that the image refuses
  t_value   : 2 .. 6;
  count_t   : 0 .. COUNTDOWN;
  row_t     : 0 .. ROWS - 1;
  outcome_t : enum { ACCEPTED, REFUSED };
  action_t  : enum { IDLE_CYCLE, WRITE_T_NEXT, WRITE_REQUEST };

  header_t : record
    t         : t_value;
    pending   : t_value;
    countdown : count_t;
  end;

  row_word_t : record
    valid      : boolean;
    row        : row_t;
    descriptor : t_value;
    shown_t    : t_value;
  end;

var
  -- management domain
  t_next        : t_value;
  request_busy  : boolean;
  request_level : boolean;
  request_t     : t_value;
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

  -- core domain, row pipeline
  row           : row_t;
  framer_out    : row_word_t;
  encoder_t     : t_value;
  encoder_block : t_value;

  -- core domain, change settlement
  t_before      : t_value;
  unseen_ahead  : 0 .. LINE_DEPTH;

  -- line, between the framer and the far end
  line_queue       : array [0 .. LINE_DEPTH - 1] of header_t;
  line_count       : 0 .. LINE_DEPTH;
  departure_unseen : boolean;

  -- checker only
  faults_over   : boolean;
  written_t     : t_value;
  awaiting      : boolean;
  decided       : outcome_t;
  asked_t       : t_value;
  accepted_t    : t_value;
  watch_restart : boolean;
  watch_change  : boolean;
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

-- Far-end view of the headers that leave the line. The far end restarts
-- with the line and keeps the last header it received. Block 0 may take the
-- pending t of that header only where it showed countdown 1.
procedure watch_header(h : header_t);
begin
  if watch_restart then
    cover "block 0 at the t announced by countdown 1"
      watch_count = 1 & h.t = watch_pending & h.t != watch_t;
    cover "block 0 drops the t announced by countdown 1"
      watch_count = 1 & h.t = watch_t & watch_pending != watch_t;
    assert "restart changes t unannounced"
      h.t = watch_t | (watch_count = 1 & h.t = watch_pending);
    if watch_change | h.t != watch_resume then
      assert "change in progress not announced again after a restart"
        h.countdown = COUNTDOWN & h.pending = watch_resume;
    end;
    watch_restart := false;
    watch_change  := false;
    undefine watch_resume;
    watch_count   := 0;
    undefine watch_pending;
    watch_t       := h.t;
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

  row := 0;
  undefine framer_out;
  framer_out.valid := false;
  undefine encoder_t;
  undefine encoder_block;

  undefine t_before;
  unseen_ahead     := 0;
  undefine line_queue;
  line_count       := 0;
  departure_unseen := false;

  faults_over   := false;
  written_t     := T_LOW;
  awaiting      := false;
  undefine decided;
  undefine asked_t;
  accepted_t    := T_LOW;
  watch_restart := false;
  watch_change  := false;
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
    elsif !reset_sync[2] then
      request_busy  := true;
      request_level := true;
      request_t     := t_next;
      awaiting      := true;
      asked_t       := t_next;
    end;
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
  hold        : boolean;
  busy        : boolean;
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

  -- Request judged on arrival against the last header. An accepted request
  -- needs held clear, so held_t is never written and read in one edge.
  if request_sync[2] & !ack_level then
    assert "decision without a request" awaiting;
    if busy | !in_range(request_t) then
      cover "refused while a change is under way" busy;
      cover "refused for a t out of range" !busy;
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

  -- A full line holds the framer at a header, as the encoders' three
  -- blocks hold it back on the device.
  hold := stall | (row = 0 & line_count = LINE_DEPTH);

  if !hold then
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
          assert "change ends before the last one settled" unseen_ahead = 0;
          t_before := t_current;
          t_current := t_pending;

          -- headers ahead of countdown 0 not yet seen to leave
          unseen_ahead := line_count;
          if departure_unseen then
            unseen_ahead := unseen_ahead + 1;
          end;
          if unseen_ahead = 0 then
            undefine t_before;
          end;
        end;
      end;

      header.t         := t_current;
      header.pending   := t_pending;
      header.countdown := countdown;
      line_queue[line_count] := header;
      line_count := line_count + 1;

      next_out.shown_t    := t_current;
      next_out.descriptor := t_current;
    end;

    -- encoder, one row behind the framer. A live register is sampled after
    -- the framer's update, since the encoder's row still runs when the framer
    -- has moved on to the next header.
    if framer_out.valid then
      if framer_out.row = 0 then
        encoder_block := framer_out.shown_t;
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
  end;

  held      := new_held;
  ack_level := new_ack;
  request_sync[2] := request_sync[1];
  request_sync[1] := request_level;
end;
end;

-- -----------------------------------------------------------------------------
-- Line
-- -----------------------------------------------------------------------------

-- The next header leaves only after the framer has seen the last one leave.
-- On the device the core counts a header as left 64 to 74 slots after it
-- leaves, and the next one leaves 1,024 slots later.
rule "header leaves the line"
  line_count > 0 & !departure_unseen
==>
var
  departed : header_t;
begin
  departed := line_queue[0];
  for i : 0 .. LINE_DEPTH - 2 do
    line_queue[i] := line_queue[i + 1];
  end;
  undefine line_queue[LINE_DEPTH - 1];
  line_count := line_count - 1;
  departure_unseen := true;
  watch_header(departed);
end;

rule "departure seen by the framer"
  departure_unseen
==>
begin
  departure_unseen := false;
  if unseen_ahead > 0 then
    unseen_ahead := unseen_ahead - 1;
    if unseen_ahead = 0 then
      undefine t_before;
    end;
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
-- registers and T_NEXT are on the device reset. A change whose countdown 1
-- header the framer has not seen leave is undone, and a countdown becomes a
-- held request, so block 0 announces the change again. Headers on the line
-- are lost. The core half of the handshake is on the core reset.
rule "core restart"
  !faults_over & !core_in_reset
==>
var
  target : t_value;
begin
  cover "core restart during a countdown" countdown > 0;
  cover "core restart with a request held" held;
  cover "core restart with a decision not yet read" ack_level;
  cover "core restart before a change settled" unseen_ahead > 0;
  cover "core restart with the countdown 1 header left but not seen"
    unseen_ahead = 1 & departure_unseen;
  cover "core restart before a change settled, another held"
    unseen_ahead > 0 & held;
  cover "core restart before a change settled, another counting down"
    unseen_ahead > 0 & countdown > 0;
  core_in_reset := true;

  if held then
    target := held_t;
  else
    target := t_pending;
  end;
  watch_resume  := target;
  watch_change  := held | countdown > 0;
  watch_restart := true;

  row := 0;
  undefine framer_out;
  framer_out.valid := false;
  undefine encoder_t;
  undefine encoder_block;

  undefine line_queue;
  line_count       := 0;
  departure_unseen := false;

  if !RESTART_KEEPS_RATE then
    t_current     := T_LOW;
    t_pending     := T_LOW;
    countdown     := 0;
    held          := false;
    undefine held_t;
  elsif RESTART_UNDOES_CHANGE & unseen_ahead > 0 then
    t_current := t_before;
    t_pending := t_before;
    countdown := 0;
    held      := true;
    held_t    := target;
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
  unseen_ahead := 0;
  undefine t_before;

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
