-- -----------------------------------------------------------------------------
-- command_protocol.m : decoder, shadow and clearing order per channel
-- -----------------------------------------------------------------------------

-- ============================================================================
-- Sizes, views and rule selection
-- ============================================================================

-- The model runs in two views. The decoder view (ROWS 2, TRACK_DATA 0)
-- checks that a known bank state is the device's own. The shadow view
-- (ROWS 1, TRACK_DATA 1) relies on that result: with the decoder's row
-- proven equal to the device's, a second row only moves a burst to another
-- shadow index, which the column choice already does.

const
  ROWS                   : 2;
  TRACK_DATA             : 0;
  READ_LATENCY           : 3;
  WRITE_LATENCY          : 1;
  MAX_LATENCY            : 3;
  FIFO_DEPTH             : 2;

  -- Each switch replaces one rule of the block by a wrong one. The delivered
  -- model has them all at 0, and each of them must make the check fail.
  MARKER_AT_PUBLISH      : 0;
  RESET_TO_CLOSED        : 0;
  ENABLE_KEEPS_BANKS     : 0;
  STORE_FAILED_EDC       : 0;
  DISABLE_KEEPS_SCHEDULE : 0;
  ERROR_KEEPS_SHADOW     : 0;
  DROP_KEEPS_SHADOW      : 0;
  FLUSH_LEAVES_PENDING   : 0;

-- ============================================================================
-- Types
-- ============================================================================

-- Only the shadow index of row 0, column 0 keeps data. Every index of the
-- shadow behaves alike and apart from the others, except for clearing, which
-- acts on all of them, so one index with both of its tags stands for all.

type
  bank_t       : scalarset(2);
  row_t        : 0..ROWS-1;
  column_t     : 0..1;
  data_t       : scalarset(2);
  slot_t       : 1..MAX_LATENCY;
  entry_t      : 0..FIFO_DEPTH-1;
  count_t      : 0..FIFO_DEPTH;

  kind_t       : enum { READ, WRITE, MASKED, OTHER };
  table_t      : enum { UNKNOWN, CLOSED, OPEN };
  edc_t        : enum { PENDING, DONE, FAILED };
  prediction_t : enum { NONE, SAME, UNCHECKED };
  command_t    : enum { RD, RDA, WR, WRA, WRM, WRMA };

  bank_state_t : record
    state : table_t;
    row   : row_t;
  end;

  -- One burst time on the data bus as the device drives it, with the
  -- block's prediction for it. A checked prediction always names the
  -- device's own burst, because the decoder's row is the device's. A burst
  -- of another index keeps neither kind nor bank.
  bus_slot_t : record
    busy       : boolean;
    tracked    : boolean;
    kind       : kind_t;
    bank       : bank_t;
    prediction : prediction_t;
  end;

  -- A burst not checked, or of another index, is kept as kind OTHER without
  -- address, and only when it carries a marker.
  fifo_entry_t : record
    kind   : kind_t;
    bank   : bank_t;
    data   : data_t;
    edc    : edc_t;
    due    : boolean;
    marker : boolean;
    first  : boolean;
  end;

  shadow_entry_t : record
    valid : boolean;
    tag   : bank_t;
    data  : data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- device
  device_bank   : array [bank_t] of bank_state_t;
  memory        : array [bank_t] of data_t;
  bus           : array [slot_t] of bus_slot_t;

  -- channel domain
  check_enabled : boolean;
  decoder_bank  : array [bank_t] of bank_state_t;
  marker_armed  : boolean;

  -- FIFO in allocation order
  fifo          : array [entry_t] of fifo_entry_t;
  fifo_count    : count_t;

  -- core domain
  shadow        : shadow_entry_t;

  -- observer: a clearing event since the last accepted burst, in bus order
  event_since   : boolean;

-- ============================================================================
-- Common procedures
-- ============================================================================

procedure ClearShadow();
begin
  shadow.valid := false;
  undefine shadow.tag;
  undefine shadow.data;
end;

procedure ClearSlot(s: slot_t);
begin
  undefine bus[s];
  bus[s].busy       := false;
  bus[s].prediction := NONE;
end;

procedure ForgetPredictions();
begin
  for s: slot_t do
    bus[s].prediction := NONE;
  end;
end;

procedure ClearFifo();
begin
  for i: entry_t do
    undefine fifo[i];
  end;
  fifo_count := 0;
end;

procedure SetAllBanks(state: table_t);
begin
  for b: bank_t do
    decoder_bank[b].state := state;
    undefine decoder_bank[b].row;
  end;
end;

procedure ForgetBanks();
begin
  for b: bank_t do
    undefine decoder_bank[b];
  end;
end;

procedure CloseDeviceBank(b: bank_t);
begin
  device_bank[b].state := CLOSED;
  undefine device_bank[b].row;
end;

procedure CloseDecoderBank(b: bank_t);
begin
  decoder_bank[b].state := CLOSED;
  undefine decoder_bank[b].row;
end;

-- Clearing event in the channel domain: the next accepted burst is marked.
procedure ArmMarker();
begin
  if TRACK_DATA = 1 then
    marker_armed := true;
    event_since  := true;
  endif;
end;

procedure ProtocolError();
begin
  if ERROR_KEEPS_SHADOW = 0 then
    ArmMarker();
  endif;
end;

function LatencyOf(command: command_t): slot_t;
begin
  if command = RD | command = RDA then
    return READ_LATENCY;
  else
    return WRITE_LATENCY;
  endif;
end;

function KindOf(command: command_t): kind_t;
begin
  switch command
    case RD, RDA:   return READ;
    case WR, WRA:   return WRITE;
    case WRM, WRMA: return MASKED;
  endswitch;
end;

function AutoPrecharge(command: command_t): boolean;
begin
  return command = RDA | command = WRA | command = WRMA;
end;

function Quiet(): boolean;
begin
  return fifo_count = 0 & forall s: slot_t do !bus[s].busy end;
end;

-- EDC result joins its entry; the wrong variant binds the marker here.
procedure Complete(i: entry_t; result: edc_t);
begin
  fifo[i].edc := result;
  undefine fifo[i].due;
  if MARKER_AT_PUBLISH = 1 & marker_armed then
    fifo[i].marker := true;
    marker_armed   := false;
  endif;
end;

-- ============================================================================
-- Bus slot: device access and capture
-- ============================================================================

-- Any burst can find the FIFO full of bursts of other indices and be dropped.
procedure Capture(drop: boolean);
var
  s      : bus_slot_t;
  n      : count_t;
  checked: boolean;
begin
  s := bus[1];
  n := fifo_count;
  checked := s.prediction = SAME & s.tracked;

  if TRACK_DATA = 0 then
    return;
  endif;

  if drop | n = FIFO_DEPTH then
    if DROP_KEEPS_SHADOW = 0 then
      ArmMarker();
    endif;
    return;
  endif;

  if !checked & !marker_armed & MARKER_AT_PUBLISH = 0 then
    return;
  endif;

  -- allocated; only a write waits for its EDC result, since the result of
  -- any other burst changes nothing in the shadow
  undefine fifo[n];
  if checked then
    fifo[n].kind := s.kind;
    fifo[n].bank := s.bank;
    if s.kind != MASKED then
      fifo[n].data := memory[s.bank];
    endif;
  else
    fifo[n].kind := OTHER;
  endif;

  if MARKER_AT_PUBLISH = 0 then
    fifo[n].marker := marker_armed;
    marker_armed   := false;
  else
    fifo[n].marker := false;
  endif;
  fifo[n].first := event_since;
  event_since   := false;

  fifo_count := n + 1;
  if checked & s.kind = WRITE then
    fifo[n].edc := PENDING;
    fifo[n].due := true;
  else
    Complete(n, DONE);
  endif;
end;

procedure AdvanceBus(drop: boolean);
begin
  if bus[1].prediction != NONE then
    Capture(drop);
  endif;

  for s: slot_t do
    if s < MAX_LATENCY then
      bus[s] := bus[s + 1];
    endif;
  end;
  ClearSlot(MAX_LATENCY);
end;

function WritesTracked(s: bus_slot_t): boolean;
begin
  return TRACK_DATA = 1 & s.busy & s.tracked & s.kind != READ;
end;

ruleset drop: boolean do
  rule "bus slot, nothing written"
    !WritesTracked(bus[1])
    & (!drop | (TRACK_DATA = 1 & bus[1].prediction != NONE))
  ==>
  begin
    AdvanceBus(drop);
  end;

  -- The device stores the word on the bus, which is also the word captured.
  ruleset d: data_t do
    rule "bus slot, tracked word written"
      WritesTracked(bus[1])
      & (!drop | bus[1].prediction != NONE)
    ==>
    begin
      memory[bus[1].bank] := d;
      AdvanceBus(drop);
    end;
  end;
end;

-- ============================================================================
-- Commands, applied by the device and by the decoder
-- ============================================================================

ruleset b: bank_t; c: column_t; command: command_t do
  rule "column command"
    !bus[LatencyOf(command)].busy
  ==>
  var
    slot      : slot_t;
    prediction: prediction_t;
  begin
    slot := LatencyOf(command);

    -- decoder
    prediction := NONE;
    if check_enabled then
      switch decoder_bank[b].state
        case OPEN:
          if device_bank[b].state != OPEN then
            error "decoder holds a row of a closed bank";
          endif;
          if device_bank[b].row != decoder_bank[b].row then
            error "decoder holds another row than the device";
          endif;
          prediction := SAME;
          if AutoPrecharge(command) then
            CloseDecoderBank(b);
          endif;
        case CLOSED:
          ProtocolError();
          prediction := UNCHECKED;
        case UNKNOWN:
          prediction := UNCHECKED;
      else
        error "decoder bank state outside the table";
      endswitch;

      -- a burst over a scheduled one is not scheduled
      if bus[slot].prediction != NONE then
        ProtocolError();
        prediction := NONE;
      endif;
    endif;
    if prediction != NONE then
      bus[slot].prediction := prediction;
    endif;

    -- device, which ignores a column command to a closed bank
    if device_bank[b].state = OPEN then
      bus[slot].busy    := true;
      bus[slot].tracked := TRACK_DATA = 1 & device_bank[b].row = 0 & c = 0;
      if bus[slot].tracked then
        bus[slot].kind := KindOf(command);
        bus[slot].bank := b;
      endif;
      if AutoPrecharge(command) then
        CloseDeviceBank(b);
      endif;
    endif;
  end;
end;

ruleset b: bank_t; r: row_t do
  rule "ACT"
  begin
    device_bank[b].state := OPEN;
    device_bank[b].row   := r;

    if check_enabled then
      if decoder_bank[b].state = OPEN then
        ProtocolError();
      endif;
      decoder_bank[b].state := OPEN;
      decoder_bank[b].row   := r;
    endif;
  end;
end;

ruleset b: bank_t do
  rule "PRE"
  begin
    CloseDeviceBank(b);
    if check_enabled then
      CloseDecoderBank(b);
    endif;
  end;

  rule "REFpb"
  begin
    CloseDeviceBank(b);
    if check_enabled then
      if decoder_bank[b].state = OPEN then
        ProtocolError();
      endif;
      CloseDecoderBank(b);
    endif;
  end;
end;

rule "PREA"
begin
  for b: bank_t do
    CloseDeviceBank(b);
  end;
  if check_enabled then
    SetAllBanks(CLOSED);
  endif;
end;

rule "REFab"
begin
  for b: bank_t do
    CloseDeviceBank(b);
  end;
  if check_enabled then
    if exists b: bank_t do decoder_bank[b].state = OPEN end then
      ProtocolError();
    endif;
    SetAllBanks(CLOSED);
  endif;
end;

-- The block cannot know what a reserved command does, so the device may
-- change a word.
ruleset b: bank_t; d: data_t do
  rule "reserved command"
    TRACK_DATA = 0 | memory[b] != d
  ==>
  begin
    if TRACK_DATA = 1 then
      memory[b] := d;
    endif;
    if check_enabled then
      ProtocolError();
    endif;
  end;
end;

-- ============================================================================
-- Clearing events
-- ============================================================================

rule "checking enabled"
  !check_enabled
==>
begin
  check_enabled := true;
  if ENABLE_KEEPS_BANKS = 0 then
    SetAllBanks(UNKNOWN);
  else
    SetAllBanks(CLOSED);
  endif;
  ArmMarker();
end;

-- Bursts already predicted are forgotten, because the device may now be
-- written unseen before they arrive.
rule "checking disabled"
  check_enabled
==>
begin
  check_enabled := false;
  ForgetBanks();
  if DISABLE_KEEPS_SCHEDULE = 0 then
    ForgetPredictions();
  endif;
end;

-- A reset is applied whole in one step. Bursts that arrive during it behave
-- like bursts dropped on a full FIFO.
rule "channel reset"
begin
  if !check_enabled then
    ForgetBanks();
  elsif RESET_TO_CLOSED = 0 then
    SetAllBanks(UNKNOWN);
  else
    SetAllBanks(CLOSED);
  endif;
  ForgetPredictions();

  -- the read side discards unread entries and clears the shadow
  ClearFifo();
  ClearShadow();
  ArmMarker();
end;

rule "core reset"
  TRACK_DATA = 1
==>
begin
  ClearFifo();
  ClearShadow();
  ArmMarker();
end;

-- Load of RL, WL, a CRC latency or a CRC enable with the device's own
-- latencies unchanged. The device completes its bursts in flight, and the
-- EDC unit drops every result it was waiting for.
rule "latency change"
begin
  ForgetPredictions();
  ArmMarker();
  for i: entry_t do
    if i < fifo_count then
      if fifo[i].edc = PENDING then
        if FLUSH_LEAVES_PENDING = 0 then
          Complete(i, DONE);
        else
          fifo[i].due := false;
        endif;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- EDC results, in any order
-- ============================================================================

-- A failed result matters only to a write, whose data is then not kept. The
-- result of a read only selects which of its bytes are compared and changes
-- neither the shadow nor the order of bursts, so the model gives reads no
-- failed result.

ruleset i: entry_t do
  rule "EDC passed"
    i < fifo_count & fifo[i].edc = PENDING & fifo[i].due
  ==>
  begin
    Complete(i, DONE);
  end;

  rule "EDC failed on a write"
    i < fifo_count & fifo[i].edc = PENDING & fifo[i].due
    & STORE_FAILED_EDC = 0
  ==>
  begin
    undefine fifo[i].data;
    Complete(i, FAILED);
  end;

  ruleset d: data_t do
    rule "EDC failed on a write, captured word kept"
      i < fifo_count & fifo[i].edc = PENDING & fifo[i].due
      & STORE_FAILED_EDC = 1
      & fifo[i].data != d
    ==>
    begin
      fifo[i].data := d;
      Complete(i, FAILED);
    end;
  end;
end;

-- ============================================================================
-- Core: the head entry looked up and applied
-- ============================================================================

rule "core reads the FIFO"
  fifo_count > 0 & fifo[0].edc != PENDING
==>
var
  e: fifo_entry_t;
begin
  e := fifo[0];

  -- clearing order
  assert e.marker = e.first "marker not on the first burst accepted after its event";
  if e.marker then
    ClearShadow();
  endif;

  switch e.kind
    case READ:
      if shadow.valid then
        if shadow.tag = e.bank then
          assert shadow.data = e.data "false mismatch on a correct device";
        endif;
      endif;

    case WRITE:
      if e.edc = FAILED & STORE_FAILED_EDC = 0 then
        ClearShadow();
      else
        shadow.valid := true;
        shadow.tag   := e.bank;
        shadow.data  := e.data;
      endif;

    case MASKED:
      ClearShadow();

    case OTHER:
  else
    error "FIFO entry of no kind";
  endswitch;

  for i: entry_t do
    if i < FIFO_DEPTH - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset d: data_t do
  startstate "power up"
  begin
    for b: bank_t do
      CloseDeviceBank(b);
      memory[b] := d;
    end;
    for s: slot_t do
      ClearSlot(s);
    end;

    check_enabled := false;
    ForgetBanks();
    marker_armed  := false;
    ClearFifo();
    ClearShadow();
    event_since   := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: a known bank agrees with the device"
  check_enabled ->
  forall b: bank_t do
    decoder_bank[b].state = UNKNOWN
    | (decoder_bank[b].state = CLOSED & device_bank[b].state = CLOSED)
    | (decoder_bank[b].state = OPEN & device_bank[b].state = OPEN
       & decoder_bank[b].row = device_bank[b].row)
  end;

invariant "data: a valid entry holds the device's word once traffic is quiet"
  (check_enabled & !marker_armed & Quiet() & shadow.valid)
  -> shadow.data = memory[shadow.tag];

invariant "deadlock: an entry waiting for its EDC result gets one"
  forall i: entry_t do
    i < fifo_count -> (fifo[i].edc != PENDING | fifo[i].due)
  end;
