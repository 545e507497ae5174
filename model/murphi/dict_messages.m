-- ====================================================================
--  dict_messages.m     Dictionary tokens across the link
-- ====================================================================

-- ====================================================================
--  Sizes
-- ====================================================================

-- Word values 0 and 1 share entry 0 and value 2 takes entry 1, so two
-- literals can collide on one entry within a row.

const
  ENTRIES         : 2;
  WORD_VALUES     : 3;
  ROW_WORDS       : 3;
  RUN_ROWS        : 6;
  STRIPES_MAX     : 3;
  LINK_DEPTH      : 3;
  FAULTS_MAX      : 2;

  -- Mistake switch: the decoder leaves the drop state at the row end
  -- instead of the next stripe start.
  DROP_TO_ROW_END : false;

-- ====================================================================
--  Types
-- ====================================================================

type
  entry_t   : 0..ENTRIES-1;
  word_t    : 0..WORD_VALUES-1;
  column_t  : 0..ROW_WORDS-1;
  rows_t    : 0..RUN_ROWS;
  stripe_t  : 0..STRIPES_MAX;
  depth_t   : 0..LINK_DEPTH;
  slot_t    : 0..LINK_DEPTH-1;
  faults_t  : 0..FAULTS_MAX;
  opcode_t  : enum { COPY, DICT, LITERAL, RESERVED };
  decoder_t : enum { WAIT_START, RUN, DROP };

  dict_t : record
    valid : array [entry_t] of boolean;
    word  : array [entry_t] of word_t;
  end;

  -- word, stripe and snapshot are reference fields that no hardware
  -- carries, except the word of a literal
  token_t : record
    opcode   : opcode_t;
    index    : entry_t;
    word     : word_t;
    first    : boolean;
    last     : boolean;
    stripe   : stripe_t;
    snapshot : dict_t;
  end;

-- ====================================================================
--  State
-- ====================================================================

var
  enc_dict      : dict_t;
  enc_stripe    : stripe_t;
  enc_column    : column_t;
  enc_rows      : rows_t;
  enc_dropping  : boolean;

  link          : array [slot_t] of token_t;
  link_count    : depth_t;
  faults        : faults_t;
  faulted       : array [stripe_t] of boolean;

  dec_state     : decoder_t;
  dec_dict      : dict_t;
  dec_stripe    : stripe_t;
  dec_column    : column_t;
  dec_broken    : boolean;

-- ====================================================================
--  Functions
-- ====================================================================

function hash(word : word_t) : entry_t;
begin
  if word = 2 then
    return 1;
  endif;
  return 0;
end;

procedure clear_dict(var dict : dict_t);
begin
  for entry : entry_t do
    dict.valid[entry] := false;
    undefine dict.word[entry];
  endfor;
end;

function same_dict(a : dict_t; b : dict_t) : boolean;
begin
  for entry : entry_t do
    if a.valid[entry] != b.valid[entry] then
      return false;
    endif;
    if a.valid[entry] & a.word[entry] != b.word[entry] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reset_model();
begin
  clear_dict(enc_dict);
  enc_stripe := 0;
  enc_column := 0;
  enc_rows   := 0;
  enc_dropping := false;

  for slot : slot_t do
    undefine link[slot];
  endfor;
  link_count := 0;
  faults     := 0;
  for stripe : stripe_t do
    faulted[stripe] := false;
  endfor;

  dec_state  := WAIT_START;
  clear_dict(dec_dict);
  dec_stripe := 0;
  dec_column := 0;
  dec_broken := false;
end;

-- ====================================================================
--  Decoder actions
-- ====================================================================

procedure format_error(token : token_t);
begin
  assert faulted[token.stripe]
    "format error in a stripe without a fault";
  dec_state  := DROP;
  dec_column := 0;
  dec_broken := true;
end;

procedure access_dict();
begin
  assert !dec_broken
    "dictionary access after a format error in the same stripe";
end;

-- Row position is checked for every token the decoder does not drop.
procedure advance_column(token : token_t);
begin
  if token.last then
    if dec_column != ROW_WORDS-1 then
      error "row end flag at the wrong word";
    endif;
    dec_column := 0;
  else
    if dec_column = ROW_WORDS-1 then
      error "row runs past its length";
    endif;
    dec_column := dec_column + 1;
  endif;
end;

procedure replay(token : token_t);
begin
  -- stripe start
  if token.first then
    if dec_column != 0 then
      error "stripe start inside a row";
    endif;
    clear_dict(dec_dict);
    dec_stripe := token.stripe;
    dec_state  := RUN;
    dec_broken := false;
  endif;

  -- token
  switch token.opcode
  case RESERVED:
    format_error(token);

  case LITERAL:
    access_dict();
    dec_dict.valid[hash(token.word)] := true;
    dec_dict.word[hash(token.word)]  := token.word;

  case DICT:
    access_dict();
    if !dec_dict.valid[token.index] then
      format_error(token);
    else
      assert dec_dict.word[token.index] = token.word
        "dictionary token decodes to another word";
    endif;

  case COPY:
  endswitch;

  -- dictionary order
  if dec_state = RUN then
    assert token.stripe = dec_stripe
      "token of another stripe replayed";
    assert same_dict(dec_dict, token.snapshot)
      "decoder dictionary differs from the encoder after a token";
    advance_column(token);
  endif;
end;

-- ====================================================================
--  Start
-- ====================================================================

startstate "reset"
begin
  reset_model();
end;

-- ====================================================================
--  Encoder
-- ====================================================================

ruleset word : word_t; copy : boolean; start : boolean do
  rule "encode word"
    enc_rows < RUN_ROWS &
    link_count < LINK_DEPTH &
    (start -> (enc_column = 0 & enc_stripe < STRIPES_MAX)) &
    ((enc_stripe = 0 | enc_dropping) -> start)
  ==>
  var
    token : token_t;
    entry : entry_t;
  begin
    -- stripe start
    if start then
      clear_dict(enc_dict);
      enc_stripe   := enc_stripe + 1;
      enc_dropping := false;
    endif;

    -- decision
    entry := hash(word);
    undefine token;
    token.word   := word;
    token.first  := start;
    token.last   := (enc_column = ROW_WORDS-1);
    token.stripe := enc_stripe;
    if copy then
      token.opcode := COPY;
    elsif enc_dict.valid[entry] & enc_dict.word[entry] = word then
      token.opcode := DICT;
      token.index  := entry;
    else
      token.opcode := LITERAL;
      enc_dict.valid[entry] := true;
      enc_dict.word[entry]  := word;
    endif;
    token.snapshot := enc_dict;

    -- send
    link[link_count] := token;
    link_count := link_count + 1;

    -- row position
    if enc_column = ROW_WORDS-1 then
      enc_column := 0;
      enc_rows   := enc_rows + 1;
    else
      enc_column := enc_column + 1;
    endif;
  end;
endruleset;

-- A row cut short at the pixel input ends with a reserved token, and
-- the input is dropped up to the next stripe start.
rule "encoder framing error"
  enc_column > 0 & link_count < LINK_DEPTH & faults < FAULTS_MAX
==>
var
  token : token_t;
begin
  undefine token;
  token.opcode   := RESERVED;
  token.first    := false;
  token.last     := true;
  token.stripe   := enc_stripe;
  token.snapshot := enc_dict;
  link[link_count] := token;
  link_count := link_count + 1;

  faults := faults + 1;
  faulted[enc_stripe] := true;
  enc_column   := 0;
  enc_rows     := enc_rows + 1;
  enc_dropping := true;
end;

-- ====================================================================
--  Link
-- ====================================================================

-- The fault turns the head token into a reserved opcode, which the
-- decoder rejects at once. tuser and tlast are sideband and survive.
rule "corrupt head token"
  link_count > 0 & faults < FAULTS_MAX & link[0].opcode != RESERVED
==>
begin
  link[0].opcode := RESERVED;
  undefine link[0].index;
  faults := faults + 1;
  faulted[link[0].stripe] := true;
end;

-- ====================================================================
--  Decoder
-- ====================================================================

rule "decode token"
  link_count > 0
==>
var
  token : token_t;
begin
  token := link[0];
  for slot : slot_t do
    if slot < LINK_DEPTH-1 then
      link[slot] := link[slot+1];
    endif;
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;

  switch dec_state
  case WAIT_START:
    if !token.first then
      error "token before the first stripe start";
    endif;
    replay(token);

  case RUN:
    replay(token);

  case DROP:
    if token.first then
      replay(token);
    elsif DROP_TO_ROW_END & token.last then
      dec_state  := RUN;
      dec_column := 0;
    endif;
  endswitch;
end;

-- ====================================================================
--  End of run
-- ====================================================================

rule "restart"
  (enc_rows = RUN_ROWS | (enc_dropping & enc_stripe = STRIPES_MAX)) &
  link_count = 0
==>
begin
  assert enc_column = 0 & (dec_state = DROP | dec_column = 0)
    "run ends inside a row";
  reset_model();
end;

-- ====================================================================
--  Invariants
-- ====================================================================

invariant "drop state only after a fault"
  dec_state = DROP -> faults > 0;
