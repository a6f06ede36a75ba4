const
  ACCESSES: 3;
  PULSES: 3;
  CORE_PULSE: 2;
  FABRIC_PULSE: 2;
  SETTLE: 4;
  RATIO_MIN: 2;
  RATIO_MAX: 3;
  WATCHDOG: 14;

  -- rules under test, each false in one variant
  ERROR_FROM_CORE: true;
  CORE_HOLDS_RESET: true;
  FABRIC_WAITS_ACK_LOW: true;
  CORE_WAITS_FABRIC: true;

  -- the fabric sees the core reset register (true) or the rst_n pin (false)
  FABRIC_SEES_CORE_STATE: true;

type
  access_t: 0..ACCESSES-1;
  access_count_t: 0..ACCESSES;
  pulse_t: 0..PULSES;
  core_width_t: 0..CORE_PULSE;
  fabric_width_t: 0..FABRIC_PULSE;
  ratio_t: 0..RATIO_MAX;
  watchdog_t: 0..WATCHDOG;
  settle_t: 0..SETTLE;

  sync_rec: record
    first: boolean;
    second: boolean;
    lag: boolean;
  end;

  -- acknowledge with the access and status it answers
  answer_rec: record
    access: access_t;
    failed: boolean;
  end;

  ack_sync_rec: record
    first: boolean;
    second: boolean;
    lag: boolean;
    first_answer: answer_rec;
    second_answer: answer_rec;
  end;

  core_rec: record
    in_reset: boolean;
    ack: boolean;
    answer: answer_rec;
    register: access_t;
  end;

  fabric_state_t: enum { IDLE, LOAD, WAIT_ACK, WAIT_LOW };

  fabric_rec: record
    state: fabric_state_t;
    req: boolean;
    data: access_t;
    pending: boolean;
    access: access_t;
    settle: settle_t;
  end;

  ghost_rec: record
    performed: 0..2;
    errored: boolean;
    wiped: boolean;
  end;

var
  -- reset pins, true while asserted
  core_pin: boolean;
  fabric_pin: boolean;
  core_width: core_width_t;
  fabric_width: fabric_width_t;
  pulses_left: pulse_t;
  clk_edges: ratio_t;

  -- clk domain
  core: core_rec;
  core_reset_sync: sync_rec;
  fabric_reset_in_core: sync_rec;
  req_sync: sync_rec;

  -- hclk domain
  fabric: fabric_rec;
  fabric_reset_sync: sync_rec;
  core_reset_in_fabric: sync_rec;
  ack_sync: ack_sync_rec;

  -- ahb master and checks
  next_access: access_count_t;
  ghost: array [access_t] of ghost_rec;
  watchdog: watchdog_t;

-- two-stage synchronizer, the first stage may take a change one edge late
function can_lag(sync: sync_rec; input: boolean): boolean;
begin
  return sync.first != input & !sync.lag;
end;

procedure clock_sync(var sync: sync_rec; input: boolean; lag: boolean);
begin
  sync.second := sync.first;
  if sync.first = input then
    sync.lag := false;
  elsif lag then
    sync.lag := true;
  else
    sync.first := input;
    sync.lag := false;
  end;
end;

function can_lag_ack(sync: ack_sync_rec; input: boolean): boolean;
begin
  return sync.first != input & !sync.lag;
end;

-- the answer is held steady while the acknowledge is high
procedure clock_ack_sync(var sync: ack_sync_rec; input: boolean; answer: answer_rec; lag: boolean);
begin
  sync.second := sync.first;
  if sync.first then
    sync.second_answer := sync.first_answer;
  else
    undefine sync.second_answer;
  end;
  if sync.first = input then
    sync.lag := false;
  elsif lag then
    sync.lag := true;
  else
    sync.first := input;
    sync.lag := false;
    if input then
      sync.first_answer := answer;
    else
      undefine sync.first_answer;
    end;
  end;
end;

function core_reset_source(): boolean;
begin
  if FABRIC_SEES_CORE_STATE then
    return core.in_reset;
  else
    return core_pin;
  end;
end;

-- ahb responses
procedure check_answer();
begin
  if !ack_sync.second | isundefined(ack_sync.second_answer.access) |
     ack_sync.second_answer.access != fabric.access then
    error "access completed on a stale acknowledge";
  end;
end;

procedure respond_okay();
begin
  if ghost[fabric.access].performed != 1 then
    error "access completed without being performed once";
  end;
  fabric.pending := false;
  undefine fabric.access;
end;

procedure respond_error();
begin
  ghost[fabric.access].errored := true;
  ghost[fabric.access].wiped := core.in_reset;
  fabric.pending := false;
  undefine fabric.access;
end;

-- core register write or read
procedure perform();
begin
  if fabric.state = LOAD then
    error "core samples the access register while it is loaded";
  end;
  if isundefined(fabric.data) then
    error "core performs an access that was never loaded";
  end;
  alias access: fabric.data do
    if ghost[access].performed != 0 then
      error "access performed twice";
    end;
    if ghost[access].errored & ghost[access].wiped then
      error "access reported ERROR lands after the core reset";
    end;
    ghost[access].performed := ghost[access].performed + 1;
    core.register := access;
    core.ack := true;
    core.answer.access := access;
    core.answer.failed := false;
  end;
end;

startstate "both domains idle"
begin
  core_pin := false;
  fabric_pin := false;
  undefine core_width;
  undefine fabric_width;
  pulses_left := PULSES;
  clk_edges := RATIO_MIN;

  core.in_reset := false;
  core.ack := false;
  undefine core.answer;
  undefine core.register;
  core_reset_sync.first := false;
  core_reset_sync.second := false;
  core_reset_sync.lag := false;
  fabric_reset_in_core := core_reset_sync;
  req_sync := core_reset_sync;

  fabric.state := IDLE;
  fabric.req := false;
  undefine fabric.data;
  fabric.pending := false;
  undefine fabric.access;
  fabric.settle := SETTLE;
  fabric_reset_sync := core_reset_sync;
  core_reset_in_fabric := core_reset_sync;
  ack_sync.first := false;
  ack_sync.second := false;
  ack_sync.lag := false;
  undefine ack_sync.first_answer;
  undefine ack_sync.second_answer;

  next_access := 0;
  undefine ghost;
  undefine watchdog;
end;

-- reset pins
rule "rst_n falls"
  !core_pin & pulses_left > 0
==>
begin
  core_pin := true;
  core_width := 0;
  pulses_left := pulses_left - 1;
end;

rule "rst_n rises"
  core_pin & core_width = CORE_PULSE
==>
begin
  core_pin := false;
  undefine core_width;
end;

rule "hresetn falls"
  !fabric_pin & pulses_left > 0
==>
begin
  fabric_pin := true;
  fabric_width := 0;
  pulses_left := pulses_left - 1;
end;

rule "hresetn rises"
  fabric_pin & fabric_width = FABRIC_PULSE
==>
begin
  fabric_pin := false;
  undefine fabric_width;
end;

-- clk edge
ruleset lag_reset: boolean; lag_fabric_reset: boolean; lag_req: boolean do
  rule "clk edge"
    clk_edges < RATIO_MAX &
    (lag_reset -> can_lag(core_reset_sync, core_pin)) &
    (lag_fabric_reset -> can_lag(fabric_reset_in_core, fabric_pin)) &
    (lag_req -> can_lag(req_sync, fabric.req))
  ==>
  var
    request_seen: boolean;
    fabric_running: boolean;
  begin
    request_seen := req_sync.second;
    fabric_running := !CORE_WAITS_FABRIC | !fabric_reset_in_core.second;

    -- core registers
    if core.in_reset then
      undefine core.register;
      for a: access_t do
        if !isundefined(ghost[a].errored) & ghost[a].errored then
          ghost[a].wiped := true;
        end;
      end;
    end;

    -- handshake, answered with an error while in reset
    if ERROR_FROM_CORE then
      if !request_seen then
        core.ack := false;
        undefine core.answer;
      elsif !core.ack then
        if core.in_reset then
          core.ack := true;
          core.answer.access := fabric.data;
          core.answer.failed := true;
        elsif fabric_running then
          perform();
        end;
      end;
    else
      if core.in_reset then
        core.ack := false;
        undefine core.answer;
      elsif request_seen & !core.ack & fabric_running then
        perform();
      elsif !request_seen & core.ack then
        core.ack := false;
        undefine core.answer;
      end;
    end;

    -- reset register, held while a request is seen
    core.in_reset := core_reset_sync.second | (CORE_HOLDS_RESET & core.in_reset & request_seen);

    -- synchronizers
    clock_sync(core_reset_sync, core_pin, lag_reset);
    clock_sync(fabric_reset_in_core, fabric_pin, lag_fabric_reset);
    clock_sync(req_sync, fabric.req, lag_req);

    if core_pin & core_width < CORE_PULSE then
      core_width := core_width + 1;
    end;
    clk_edges := clk_edges + 1;
  end;
end;

-- hclk edge
ruleset lag_reset: boolean; lag_core_reset: boolean; lag_ack: boolean; arrive: boolean do
  rule "hclk edge"
    clk_edges >= RATIO_MIN &
    (lag_reset -> can_lag(fabric_reset_sync, fabric_pin)) &
    (lag_core_reset -> can_lag(core_reset_in_fabric, core_reset_source())) &
    (lag_ack -> can_lag_ack(ack_sync, core.ack)) &
    (arrive -> (!fabric.pending & !fabric_reset_sync.second & next_access < ACCESSES))
  ==>
  var
    core_seen_in_reset: boolean;
    ack_seen: boolean;
    settled: boolean;
    quiet: boolean;
  begin
    core_seen_in_reset := core_reset_in_fabric.second;
    ack_seen := ack_sync.second;
    settled := fabric.settle = SETTLE | (fabric.settle = SETTLE - 1 & !ack_seen);

    -- fabric logic
    if fabric_reset_sync.second then
      fabric.req := false;
      fabric.pending := false;
      undefine fabric.access;
      fabric.settle := 0;
      if FABRIC_WAITS_ACK_LOW then
        fabric.state := WAIT_LOW;
      else
        fabric.state := IDLE;
      end;
    else
      -- after a reset the acknowledge must read zero on SETTLE edges in a row
      if settled then
        fabric.settle := SETTLE;
      elsif ack_seen then
        fabric.settle := 0;
      else
        fabric.settle := fabric.settle + 1;
      end;

      switch fabric.state
      case IDLE:
        if fabric.pending then
          if core_seen_in_reset then
            respond_error();
          else
            fabric.data := fabric.access;
            fabric.state := LOAD;
          end;
        end;
      case LOAD:
        if core_seen_in_reset then
          respond_error();
          fabric.state := IDLE;
        else
          fabric.req := true;
          fabric.state := WAIT_ACK;
        end;
      case WAIT_ACK:
        if ack_seen then
          check_answer();
          if ack_sync.second_answer.failed then
            respond_error();
          else
            respond_okay();
          end;
          fabric.req := false;
          fabric.state := WAIT_LOW;
        elsif core_seen_in_reset & !ERROR_FROM_CORE then
          respond_error();
          fabric.req := false;
          fabric.state := WAIT_LOW;
        end;
      case WAIT_LOW:
        if !ack_seen & settled then
          fabric.state := IDLE;
        elsif fabric.pending & core_seen_in_reset then
          respond_error();
        end;
      endswitch;
    end;

    -- new transfer from the ahb master
    if arrive then
      fabric.pending := true;
      fabric.access := next_access;
      ghost[next_access].performed := 0;
      ghost[next_access].errored := false;
      ghost[next_access].wiped := false;
      next_access := next_access + 1;
    end;

    -- every access ends once resets stop
    quiet := pulses_left = 0 & !core_pin & !fabric_pin;
    if quiet & fabric.pending then
      if isundefined(watchdog) then
        watchdog := 0;
      end;
      if watchdog = WATCHDOG then
        error "access never ends after the resets";
      end;
      watchdog := watchdog + 1;
    else
      undefine watchdog;
    end;

    -- synchronizers
    clock_sync(fabric_reset_sync, fabric_pin, lag_reset);
    clock_sync(core_reset_in_fabric, core_reset_source(), lag_core_reset);
    clock_ack_sync(ack_sync, core.ack, core.answer, lag_ack);

    if fabric_pin & fabric_width < FABRIC_PULSE then
      fabric_width := fabric_width + 1;
    end;
    clk_edges := 0;
  end;
end;

invariant "ERROR access has no lasting effect"
  forall a: access_t do
    (!isundefined(ghost[a].errored) & ghost[a].errored &
     !isundefined(core.register) & core.register = a) ->
      (core.in_reset | core_pin | core_reset_sync.first | core_reset_sync.second)
  end;
