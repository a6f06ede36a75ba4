const
  TILES: 2;
  WORDS: 3;
  PERIODS: 8;
  DEPTH: 2;
  STRAYS: 2;
  FRAMING_ERRORS: 1;

  -- fixes under test, each false in one variant
  DROP_WHOLE_PERIOD: true;
  CHECK_HELD: true;
  FRAMING_DROPS: true;

type
  tile_t: 0..TILES-1;
  word_t: 0..WORDS-1;
  period_t: 0..PERIODS-1;
  cursor_t: 0..WORDS;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  stray_t: 0..STRAYS;
  framing_t: 0..FRAMING_ERRORS;

  tile_state_t: enum { FREE, FILLING, HELD };

  tile_rec: record
    state: tile_state_t;
    period: period_t;
    word: array [word_t] of period_t;
  end;

  writer_state_t: enum { GAP, FILL, DROP, DONE };

  writer_rec: record
    state: writer_state_t;
    period: period_t;
    cursor: cursor_t;
    framing: boolean;
  end;

  event_kind_t: enum { TILE_DONE, TILE_DROPPED };

  event_t: record
    kind: event_kind_t;
    tile: tile_t;
    period: period_t;
  end;

  request_t: record
    tile: tile_t;
    word: word_t;
    last: boolean;
    stray: boolean;
  end;

  response_t: record
    rejected: boolean;
    data: period_t;
  end;

  pending_t: record
    request: request_t;
    period: period_t;
  end;

var
  tiles: array [tile_t] of tile_rec;
  writer: writer_rec;

  -- lane to sequencer (seq_tile_done, seq_error)
  events: array [slot_t] of event_t;
  event_count: depth_t;
  sequencer_period: 0..PERIODS;

  -- tiles reported to the dma and not yet released by it
  dma_owns: array [tile_t] of boolean;
  dma_period: array [tile_t] of period_t;

  -- dma to lane and back
  requests: array [slot_t] of request_t;
  request_count: depth_t;
  responses: array [slot_t] of response_t;
  response_count: depth_t;
  pending: array [slot_t] of pending_t;
  pending_count: depth_t;
  strays_left: stray_t;
  framing_left: framing_t;

-- queues
procedure push_event(kind: event_kind_t; tile: tile_t; period: period_t);
begin
  assert event_count < DEPTH "event queue overflow";
  events[event_count].kind := kind;
  events[event_count].tile := tile;
  events[event_count].period := period;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: slot_t do
    if i < DEPTH - 1 then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure push_request(request: request_t; period: period_t);
begin
  assert request_count < DEPTH "request queue overflow";
  requests[request_count] := request;
  request_count := request_count + 1;
  pending[pending_count].request := request;
  if request.stray then
    undefine pending[pending_count].period;
  else
    pending[pending_count].period := period;
  end;
  pending_count := pending_count + 1;
end;

procedure pop_request();
begin
  for i: slot_t do
    if i < DEPTH - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_response(rejected: boolean; data: period_t);
begin
  assert response_count < DEPTH "response queue overflow";
  responses[response_count].rejected := rejected;
  if rejected then
    undefine responses[response_count].data;
  else
    responses[response_count].data := data;
  end;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: slot_t do
    if i < DEPTH - 1 then
      responses[i] := responses[i + 1];
      pending[i] := pending[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- bank grant of one request
procedure serve(request: request_t);
var
  held: boolean;
begin
  held := tiles[request.tile].state = HELD;
  if held | !CHECK_HELD then
    assert held "tile served while not held";
    push_response(false, tiles[request.tile].word[request.word]);
    if request.last then
      tiles[request.tile].state := FREE;
      undefine tiles[request.tile].period;
    end;
  else
    push_response(true, 0);
  end;
end;

-- writer period end
procedure end_period();
begin
  if writer.period = PERIODS - 1 then
    writer.state := DONE;
  else
    writer.state := GAP;
    writer.period := writer.period + 1;
  end;
  writer.cursor := 0;
  writer.framing := false;
end;

startstate "idle lane"
begin
  for t: tile_t do
    tiles[t].state := FREE;
    undefine tiles[t].period;
    undefine tiles[t].word;
  end;
  writer.state := GAP;
  writer.period := 0;
  writer.cursor := 0;
  writer.framing := false;
  undefine events;
  event_count := 0;
  sequencer_period := 0;
  for t: tile_t do
    dma_owns[t] := false;
    undefine dma_period[t];
  end;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  undefine pending;
  pending_count := 0;
  strays_left := STRAYS;
  framing_left := FRAMING_ERRORS;
end;

-- writer
rule "writer period start"
  writer.state = GAP & event_count < DEPTH
==>
var
  tile: tile_t;
begin
  tile := writer.period % TILES;
  if DROP_WHOLE_PERIOD then
    switch tiles[tile].state
    case FREE:
      tiles[tile].state := FILLING;
      writer.state := FILL;
    case HELD:
      writer.state := DROP;
    else
      error "period start finds tile being filled";
    endswitch;
  else
    writer.state := FILL;
  end;
end;

rule "writer word"
  writer.state = FILL & writer.cursor < WORDS
==>
var
  tile: tile_t;
begin
  tile := writer.period % TILES;
  if !DROP_WHOLE_PERIOD & tiles[tile].state = FREE then
    tiles[tile].state := FILLING;
  end;
  if tiles[tile].state = FILLING then
    tiles[tile].word[writer.cursor] := writer.period;
  elsif DROP_WHOLE_PERIOD then
    error "writer writes a tile it does not own";
  end;
  writer.cursor := writer.cursor + 1;
end;

rule "writer framing error"
  writer.state = FILL & writer.cursor < WORDS & framing_left > 0
==>
begin
  framing_left := framing_left - 1;
  writer.framing := true;
  writer.cursor := writer.cursor + 1;
end;

rule "writer period end"
  writer.state = FILL & writer.cursor = WORDS & event_count < DEPTH
==>
var
  tile: tile_t;
begin
  tile := writer.period % TILES;
  if tiles[tile].state != FILLING then
    push_event(TILE_DROPPED, tile, writer.period);
  elsif writer.framing & FRAMING_DROPS then
    tiles[tile].state := FREE;
    push_event(TILE_DROPPED, tile, writer.period);
  else
    for w: word_t do
      assert !isundefined(tiles[tile].word[w]) & tiles[tile].word[w] = writer.period
        "tile reported with a word from another period";
    end;
    tiles[tile].state := HELD;
    tiles[tile].period := writer.period;
    push_event(TILE_DONE, tile, writer.period);
  end;
  end_period();
end;

rule "writer dropped period end"
  writer.state = DROP & event_count < DEPTH
==>
begin
  push_event(TILE_DROPPED, writer.period % TILES, writer.period);
  end_period();
end;

-- sequencer
rule "sequencer event"
  event_count > 0
==>
begin
  alias event: events[0] do
    if event.period != sequencer_period then
      error "tile event out of period order";
    end;
    if event.tile != event.period % TILES then
      error "tile parity differs from period count";
    end;
    if event.kind = TILE_DONE then
      if dma_owns[event.tile] then
        error "tile reported again before the dma released it";
      end;
      dma_owns[event.tile] := true;
      dma_period[event.tile] := event.period;
    end;
  end;
  sequencer_period := sequencer_period + 1;
  pop_event();
end;

-- dma requests, in any order, the last one releases the tile
ruleset tile: tile_t; word: word_t; last: boolean do
  rule "dma request"
    dma_owns[tile] & pending_count < DEPTH
  ==>
  var
    request: request_t;
  begin
    request.tile := tile;
    request.word := word;
    request.last := last;
    request.stray := false;
    push_request(request, dma_period[tile]);
    if last then
      dma_owns[tile] := false;
      undefine dma_period[tile];
    end;
  end;
end;

-- A request to a tile that is not held is sent only while the request queue is
-- empty, so the lane judges it in the state it was sent in. A request sent before
-- its tile is reported and served after the report looks like a good one.
ruleset tile: tile_t; word: word_t; last: boolean do
  rule "dma request to unheld tile"
    strays_left > 0 & tiles[tile].state != HELD & request_count = 0 & pending_count < DEPTH
  ==>
  var
    request: request_t;
    before: tile_rec;
  begin
    request.tile := tile;
    request.word := word;
    request.last := last;
    request.stray := true;
    push_request(request, 0);
    before := tiles[tile];
    pop_request();
    serve(request);
    assert tiles[tile].state = before.state "request to unheld tile changed its state";
    strays_left := strays_left - 1;
  end;
end;

-- lane reader
rule "lane reader grant"
  request_count > 0 & response_count < DEPTH
==>
var
  request: request_t;
begin
  request := requests[0];
  pop_request();
  serve(request);
end;

-- dma responses
rule "dma response"
  response_count > 0
==>
begin
  alias response: responses[0]; expected: pending[0] do
    if expected.request.stray then
      if !response.rejected then
        error "request to unheld tile served";
      end;
    else
      if response.rejected then
        error "good request answered with error";
      end;
      if response.data != expected.period then
        error "served data from another period";
      end;
    end;
  end;
  pop_response();
end;

-- end of run
rule "lane drained"
  writer.state = DONE & event_count = 0 & pending_count = 0 &
  forall t: tile_t do !dma_owns[t] end
==>
begin
  for t: tile_t do
    assert tiles[t].state = FREE "tile left held or filling at the end";
  end;
  assert sequencer_period = PERIODS "period without a tile event";
end;

invariant "dma owns held tiles only"
  forall t: tile_t do
    dma_owns[t] -> tiles[t].state = HELD
  end;

invariant "one tile filling at most"
  forall t: tile_t do
    tiles[t].state = FILLING ->
      (writer.state = FILL & writer.period % TILES = t)
  end;

invariant "held tile has one period"
  forall t: tile_t do
    tiles[t].state = HELD ->
      (!isundefined(tiles[t].period) & tiles[t].period % TILES = t &
       forall w: word_t do
         !isundefined(tiles[t].word[w]) & tiles[t].word[w] = tiles[t].period
       end)
  end;
