-- ====================================================================
--  dict_pipeline.m     Dictionary pipelines, cycle by cycle
-- ====================================================================

-- ====================================================================
--  Sizes
-- ====================================================================

-- Word values 0 and 1 share entry 0 and value 2 takes entry 1.

const
  ENTRIES          : 2;
  WORD_VALUES      : 3;
  RUN_WORDS        : 6;
  QUEUE_DEPTH      : 2;

  -- Mistake switches, all false in the design
  CLEAR_AT_E1      : false;
  NO_BYPASS        : false;
  NO_LITERAL_STALL : false;

-- ====================================================================
--  Types
-- ====================================================================

type
  entry_t : 0..ENTRIES-1;
  word_t  : 0..WORD_VALUES-1;
  count_t : 0..RUN_WORDS;
  depth_t : 0..QUEUE_DEPTH;
  slot_t  : 0..QUEUE_DEPTH-1;
  kind_t  : enum { COPY, DICT, LITERAL };

  -- copy stands for the history compare, which the model does not hold
  input_t : record
    full  : boolean;
    word  : word_t;
    copy  : boolean;
    first : boolean;
  end;

  read_t : record
    full  : boolean;
    word  : word_t;
    copy  : boolean;
    first : boolean;
    data  : word_t;
  end;

  decide_t : record
    full  : boolean;
    word  : word_t;
    copy  : boolean;
    first : boolean;
    hit   : boolean;
  end;

  dict_t : record
    valid : array [entry_t] of boolean;
    word  : array [entry_t] of word_t;
  end;

  -- word is the literal payload, and a reference field for the others
  token_t : record
    kind     : kind_t;
    index    : entry_t;
    word     : word_t;
    first    : boolean;
    snapshot : dict_t;
  end;

  result_t : record
    full   : boolean;
    expect : word_t;
    data   : word_t;
  end;

-- ====================================================================
--  State
-- ====================================================================

var
  -- encoder E0 to E3
  words_left : count_t;
  e0         : input_t;
  e1         : input_t;
  e2         : read_t;
  e3         : decide_t;
  enc_macro  : array [entry_t] of word_t;
  enc_valid  : array [entry_t] of boolean;

  -- sequential reference
  reference  : dict_t;

  -- link and parser
  queue      : array [slot_t] of token_t;
  queue_count: depth_t;

  -- decoder D4 and D5
  dec_macro  : array [entry_t] of word_t;
  dec_valid  : array [entry_t] of boolean;
  d5         : result_t;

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

procedure clear_input(var stage : input_t);
begin
  undefine stage;
  stage.full := false;
end;

-- One word at a time, in input order, with no pipeline.
function reference_step(word : word_t; copy : boolean; first : boolean) : kind_t;
var
  entry : entry_t;
begin
  if first then
    for index : entry_t do
      reference.valid[index] := false;
      undefine reference.word[index];
    endfor;
  endif;

  entry := hash(word);
  if copy then
    return COPY;
  endif;
  if reference.valid[entry] & reference.word[entry] = word then
    return DICT;
  endif;
  reference.valid[entry] := true;
  reference.word[entry]  := word;
  return LITERAL;
end;

procedure reset_model();
begin
  words_left := RUN_WORDS;
  clear_input(e0);
  clear_input(e1);
  undefine e2;
  e2.full := false;
  undefine e3;
  e3.full := false;

  -- the macros have no reset
  for entry : entry_t do
    undefine enc_macro[entry];
    undefine dec_macro[entry];
    enc_valid[entry] := false;
    dec_valid[entry] := false;
    reference.valid[entry] := false;
    undefine reference.word[entry];
  endfor;

  undefine queue;
  queue_count := 0;
  undefine d5;
  d5.full := false;
end;

-- ====================================================================
--  Start
-- ====================================================================

startstate "reset"
begin
  reset_model();
end;

-- ====================================================================
--  Pixel input
-- ====================================================================

ruleset word : word_t; copy : boolean; first : boolean do
  rule "offer word"
    !e0.full & words_left > 0 & (words_left = RUN_WORDS -> first)
  ==>
  begin
    e0.full  := true;
    e0.word  := word;
    e0.copy  := copy;
    e0.first := first;
    words_left := words_left - 1;
  end;
endruleset;

-- ====================================================================
--  Clock edge
-- ====================================================================

-- issue is the parser's choice to hand D4 a token in this cycle.
ruleset issue : boolean do
  rule "clock"
    true
  ==>
  var
    run_encoder : boolean;
    write_port  : boolean;
    read_port   : boolean;
    stripe_clear: boolean;
    hit         : boolean;
    kind        : kind_t;
    token       : token_t;
    next_e1     : input_t;
    next_e2     : read_t;
    next_e3     : decide_t;
    next_d5     : result_t;
  begin
    -- ================================================================
    --  Decoder D5
    -- ================================================================

    if d5.full then
      assert d5.data = d5.expect
        "decoder dictionary read returns another word";
    endif;
    undefine next_d5;
    next_d5.full := false;

    -- ================================================================
    --  Decoder D4
    -- ================================================================

    -- The clear and the first token's own insert land on the same edge,
    -- and the insert wins for its entry.
    if issue & queue_count > 0 then
      token := queue[0];
      for slot : slot_t do
        if slot < QUEUE_DEPTH-1 then
          queue[slot] := queue[slot+1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;

      if token.kind = DICT then
        assert !token.first & dec_valid[token.index]
          "dictionary token names an invalid entry";
        next_d5.full   := true;
        next_d5.expect := token.word;
        next_d5.data   := dec_macro[token.index];
      endif;

      if token.first then
        for entry : entry_t do
          dec_valid[entry] := false;
        endfor;
      endif;

      if token.kind = LITERAL then
        dec_macro[hash(token.word)] := token.word;
        dec_valid[hash(token.word)] := true;
      endif;

      for entry : entry_t do
        assert dec_valid[entry] = token.snapshot.valid[entry]
          "decoder valid flags differ from the reference";
        assert !dec_valid[entry] | dec_macro[entry] = token.snapshot.word[entry]
          "decoder dictionary word differs from the reference";
      endfor;
    endif;
    d5 := next_d5;

    -- ================================================================
    --  Encoder E1 to E3
    -- ================================================================

    -- A full token queue holds E1 to E3 and the dictionary port, so that
    -- cycle changes no encoder state.
    run_encoder := !(e3.full & queue_count = QUEUE_DEPTH);

    if run_encoder then
      -- E3 decision
      write_port := false;
      if e3.full then
        if e3.copy then
          kind := COPY;
        elsif e3.hit then
          kind := DICT;
        else
          kind := LITERAL;
          write_port := true;
        endif;

        assert kind = reference_step(e3.word, e3.copy, e3.first)
          "encoder decision differs from the sequential reference";

        undefine token;
        token.kind     := kind;
        token.word     := e3.word;
        token.first    := e3.first;
        token.snapshot := reference;
        if kind = DICT then
          token.index := hash(e3.word);
        endif;
        queue[queue_count] := token;
        queue_count := queue_count + 1;
      endif;

      -- E2 compare and bypass
      undefine next_e3;
      next_e3.full := false;
      if e2.full then
        if e2.first then
          hit := false;
        elsif !NO_BYPASS & write_port & hash(e3.word) = hash(e2.word) then
          hit := (e3.word = e2.word);
        else
          hit := enc_valid[hash(e2.word)] & !isundefined(e2.data) &
                 e2.data = e2.word;
        endif;
        next_e3.full  := true;
        next_e3.word  := e2.word;
        next_e3.copy  := e2.copy;
        next_e3.first := e2.first;
        next_e3.hit   := hit;
      endif;

      -- E1 read, held while E3 writes
      read_port := e1.full & (!write_port | NO_LITERAL_STALL);
      assert !(read_port & write_port)
        "dictionary port read and written in one cycle";

      undefine next_e2;
      next_e2.full := false;
      if read_port then
        next_e2.full  := true;
        next_e2.word  := e1.word;
        next_e2.copy  := e1.copy;
        next_e2.first := e1.first;
        if !isundefined(enc_macro[hash(e1.word)]) then
          next_e2.data := enc_macro[hash(e1.word)];
        endif;
      endif;

      -- E0 moves up whenever E1 is free on this edge
      if read_port | !e1.full then
        next_e1 := e0;
        clear_input(e0);
      else
        next_e1 := e1;
      endif;

      -- stripe clear
      if CLEAR_AT_E1 then
        stripe_clear := read_port & e1.first;
      else
        stripe_clear := e2.full & e2.first;
      endif;

      -- clock edge
      if write_port then
        enc_macro[hash(e3.word)] := e3.word;
      endif;
      if stripe_clear then
        for entry : entry_t do
          enc_valid[entry] := false;
        endfor;
      elsif write_port then
        enc_valid[hash(e3.word)] := true;
      endif;

      e1 := next_e1;
      e2 := next_e2;
      e3 := next_e3;
    endif;
  end;
endruleset;

-- ====================================================================
--  End of run
-- ====================================================================

rule "restart"
  words_left = 0 & !e0.full & !e1.full & !e2.full & !e3.full &
  queue_count = 0 & !d5.full
==>
begin
  reset_model();
end;
