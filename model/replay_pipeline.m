-- SIZES
const
  BEAT_DWS : 2;          -- 8 in the block
  BUFFER_DWS : 12;       -- 4096 in the block
  SEQ_SPACE : 8;         -- 4096 in the block
  WINDOW_TLPS : 4;       -- 2048 in the block
  SHORT_TLP : 3;         -- shares beats at odd offsets
  LONG_TLP : 7;          -- more than half the buffer
  GROUP_TLPS : 2;        -- 8 in the block
  GROUP_DWS : 4;         -- 32 beats in the block
  TABLE_ENTRIES : 4;     -- 128 in the block
  OLD_GROUPS : false;    -- true opens a group every GROUP_TLPS sequence numbers only
  ROOM_BY_BEAT : true;   -- false counts free space in DWs
  COMMIT_MARKERS : true; -- false keeps only good LCRC DWs for the slice restore

type
  Pos : 0..2*BUFFER_DWS-1;   -- address plus wrap bit
  Address : 0..BUFFER_DWS-1;
  Seq : 0..SEQ_SPACE-1;
  Count : 0..SEQ_SPACE;
  Length : 0..LONG_TLP;
  Offered : 0..BEAT_DWS;
  TableIndex : 0..TABLE_ENTRIES-1;
  Dllp : enum { NONE, ACK, NAK };
  Marker : enum { NO_MARKER, HOLE, OFFSET };
  WordKind : enum { PACKET, SKIP, STALE };

  -- A skip marker holds only its length. The other DWs of its run are stale.
  Word : record
    kind : WordKind;
    seq : Seq;
    index : 0..LONG_TLP-1;
    length : Length;
  end;

  Entry : record
    pos : Pos;
    first : Seq;
  end;

var
  -- BUFFER AND POINTERS
  buffer : array [Address] of Word;
  write_pos : Pos;
  purge_pos : Pos;
  next_transmit_seq : Seq;
  ackd_seq : Seq;
  commit : Word;          -- DW kept for the partner of a half-written slice

  -- START TABLE
  table : array [TableIndex] of Entry;
  table_head : TableIndex;
  table_count : 1..TABLE_ENTRIES;
  group_tlps : 0..GROUP_TLPS;

  -- WRITER
  offer_length : Length;  -- TLP that the fabric holds until it is taken
  writing : boolean;
  tlp_seq : Seq;
  tlp_start : Pos;
  tlp_length : Length;
  tlp_index : Length;

  -- REPLAY READER
  replay_request : boolean;
  replay_active : boolean;
  read_pos : Pos;
  read_seq : Seq;
  read_remaining : Length;
  expect_seq : Seq;

-- HELPERS
function pos_add(p : Pos; n : 0..2*BUFFER_DWS) : Pos;
begin
  return (p + n) % (2*BUFFER_DWS);
end;

function pos_diff(a : Pos; b : Pos) : 0..2*BUFFER_DWS-1;
begin
  return (a + 2*BUFFER_DWS - b) % (2*BUFFER_DWS);
end;

function address(p : Pos) : Address;
begin
  return p % BUFFER_DWS;
end;

function same_beat(a : Pos; b : Pos) : boolean;
begin
  return address(a) / BEAT_DWS = address(b) / BEAT_DWS;
end;

function seq_add(a : Seq; n : Count) : Seq;
begin
  return (a + n) % SEQ_SPACE;
end;

function seq_diff(a : Seq; b : Seq) : Count;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function unacked() : Count;
begin
  return seq_diff(next_transmit_seq, seq_add(ackd_seq, 1));
end;

function acked(s : Seq) : boolean;
begin
  return seq_diff(s, seq_add(ackd_seq, 1)) >= unacked();
end;

function live(p : Pos) : boolean;
begin
  return pos_diff(p, purge_pos) < pos_diff(write_pos, purge_pos);
end;

function live_address(a : Address) : boolean;
begin
  return live(a) | live(a + BUFFER_DWS);
end;

function same_word(a : Word; b : Word) : boolean;
begin
  if a.kind != b.kind then return false; end;
  if a.kind = SKIP then return a.length = b.length; end;
  if a.kind = STALE then return true; end;
  return a.seq = b.seq & a.index = b.index & a.length = b.length;
end;

function tlp_length_of(choice : 0..1) : Length;
begin
  if choice = 0 then return SHORT_TLP; else return LONG_TLP; end;
end;

-- Whole beats are written, so the beat that holds the purge pointer is never free.
function room(length : 0..LONG_TLP+BEAT_DWS) : boolean;
var
  need : 0..LONG_TLP+2*BEAT_DWS;
begin
  need := length;
  if ROOM_BY_BEAT then
    need := need + (BEAT_DWS - (address(write_pos) + length) % BEAT_DWS) % BEAT_DWS;
  end;
  return need <= BUFFER_DWS - pos_diff(write_pos, purge_pos);
end;

function last_entry() : TableIndex;
begin
  return (table_head + table_count - 1) % TABLE_ENTRIES;
end;

-- STEPS OF ONE CYCLE
procedure purge_step();
var
  next : TableIndex;
  first : Seq;
begin
  if table_count >= 2 then
    next := (table_head + 1) % TABLE_ENTRIES;
    first := table[table_head].first;

    -- Pop only behind the replay read pointer, so that every DW that the
    -- walk still reads stays live.
    if seq_diff(table[next].first, first) <= seq_diff(seq_add(ackd_seq, 1), first)
       & (!replay_active | pos_diff(table[next].pos, purge_pos) <= pos_diff(read_pos, purge_pos)) then
      while purge_pos != table[next].pos do
        undefine buffer[address(purge_pos)];
        purge_pos := pos_add(purge_pos, 1);
      end;
      undefine table[table_head];
      table_head := next;
      table_count := table_count - 1;
    end;
  end;
end;

procedure take_dllp(kind : Dllp; offset : Count; timeout : boolean);
begin
  if kind != NONE then
    ackd_seq := seq_add(ackd_seq, offset);
    if kind = NAK & unacked() > 0 then
      replay_request := true;
    end;
  end;

  -- The Ack of this cycle is taken first.
  if timeout & unacked() > 0 & !replay_active then
    replay_request := true;
  end;
end;

procedure replay_step();
var
  start : Pos;
  word : Word;
begin
  if writing then
    error "replay reads while a TLP is written";
  end;

  start := read_pos;
  while replay_active & same_beat(read_pos, start) & pos_diff(read_pos, start) < BEAT_DWS do
    if read_remaining = 0 then
      if acked(expect_seq) & expect_seq != next_transmit_seq then
        expect_seq := seq_add(ackd_seq, 1);
      end;

      if replay_request then
        -- Nak during the replay: restart from the purge pointer.
        replay_active := false;
        undefine read_pos;
        undefine read_seq;
        undefine expect_seq;
      elsif read_pos = write_pos then
        if expect_seq != next_transmit_seq then
          error "replay ended before the last unacknowledged TLP";
        end;
        replay_active := false;
        undefine read_pos;
        undefine read_seq;
        undefine expect_seq;
      else
        word := buffer[address(read_pos)];
        if word.kind = STALE | (word.kind = PACKET & word.index != 0) then
          error "replay walk lost the TLP boundary";
        end;
        if word.kind = SKIP | acked(word.seq) then
          -- Skip by the STP or marker length. The next read goes to a new address.
          read_pos := pos_add(read_pos, word.length);
          return;
        end;
        if word.seq != expect_seq then
          error "replayed TLP out of order";
        end;
        read_seq := word.seq;
        read_remaining := word.length - 1;
        read_pos := pos_add(read_pos, 1);
      end;
    else
      word := buffer[address(read_pos)];
      if word.kind != PACKET | word.seq != read_seq | word.index != word.length - read_remaining then
        error "replayed DW does not belong to the TLP being sent";
      end;
      read_remaining := read_remaining - 1;
      read_pos := pos_add(read_pos, 1);
      if read_remaining = 0 then
        expect_seq := seq_add(read_seq, 1);
        undefine read_seq;
      end;
    end;
  end;
end;

procedure open_entry();
var
  last : TableIndex;
begin
  if table_count = TABLE_ENTRIES then
    error "start table overflow";
  end;
  table_count := table_count + 1;
  last := last_entry();
  table[last].pos := write_pos;
  table[last].first := next_transmit_seq;
  group_tlps := 0;
end;

-- Only the RAM slices (2 DW) that hold new DWs are written. A packet that
-- starts at an odd DW in a later write than the DW in front of it takes that
-- DW from the commit register, which must still hold exactly that DW.
procedure write_word(word : Word; fresh : boolean);
var
  p : Pos;
  front : Pos;
begin
  -- Ownership of the written beat
  if !isundefined(buffer[address(write_pos)].kind) then
    error "write into a live DW";
  end;
  p := pos_add(write_pos, 1);
  while same_beat(p, write_pos) & p != write_pos do
    if live_address(address(p)) then
      error "beat write clobbers a live DW";
    end;
    p := pos_add(p, 1);
  end;

  -- Slice partner
  front := pos_add(write_pos, 2*BUFFER_DWS - 1);
  if address(write_pos) % 2 = 1 & !fresh & live(front)
     & (word.kind = SKIP | (word.kind = PACKET & word.index = 0)) then
    if isundefined(commit.kind) | !same_word(buffer[address(front)], commit) then
      error "slice rewrite overwrites the DW in front";
    end;
  end;

  buffer[address(write_pos)] := word;
  write_pos := pos_add(write_pos, 1);
end;

procedure write_marker(length : 1..BEAT_DWS; fresh : boolean);
var
  word : Word;
  count : 0..BEAT_DWS;
begin
  undefine word;
  word.kind := SKIP;
  word.length := length;
  write_word(word, fresh);
  if COMMIT_MARKERS then
    commit := word;
  end;

  undefine word;
  word.kind := STALE;
  count := 1;
  while count < length do
    write_word(word, true);
    count := count + 1;
  end;
end;

procedure write_step(offered : Offered; choice : 0..1; nullify : boolean; marker : Marker);
var
  taken : Offered;
  fresh : boolean;
  word : Word;
begin
  taken := 0;
  fresh := false;

  -- Offset TLP
  -- A TLP that starts on a quiet link keeps its fabric DW offset. The DWs in
  -- front of it in its first beat are IDL, with a marker at the beat start.
  if marker = OFFSET then
    if writing | replay_request | address(write_pos) % BEAT_DWS != 0
       | !room(BEAT_DWS - offered + offer_length) then
      return;
    end;
    write_marker(BEAT_DWS - offered, false);
    fresh := true;
  end;

  -- A for loop from 1 to 0 runs downwards in Rumur, so count with a while.
  while taken < offered do
    -- New TLP
    if !writing then
      if replay_request | !room(offer_length) then
        return;
      end;
      writing := true;
      tlp_seq := next_transmit_seq;
      tlp_start := write_pos;
      tlp_length := offer_length;
      offer_length := tlp_length_of(choice);
      tlp_index := 0;
      next_transmit_seq := seq_add(next_transmit_seq, 1);
    end;

    undefine word;
    word.kind := PACKET;
    word.seq := tlp_seq;
    word.index := tlp_index;
    word.length := tlp_length;
    write_word(word, fresh);
    fresh := true;
    tlp_index := tlp_index + 1;
    taken := taken + 1;

    -- End of TLP
    if tlp_index = tlp_length then
      writing := false;
      undefine tlp_index;
      undefine tlp_length;
      if nullify then
        -- Roll back. A TLP that starts in the same beat is then written from tlp_start.
        while write_pos != tlp_start do
          write_pos := pos_add(write_pos, 2*BUFFER_DWS - 1);
          undefine buffer[address(write_pos)];
        end;
        next_transmit_seq := tlp_seq;
        fresh := false;
        undefine tlp_seq;
        undefine tlp_start;
      else
        undefine tlp_seq;
        undefine tlp_start;
        commit := word;
        group_tlps := group_tlps + 1;
        if OLD_GROUPS then
          if next_transmit_seq % GROUP_TLPS = 0 then
            open_entry();
          end;
        elsif group_tlps = GROUP_TLPS
              | pos_diff(write_pos, table[last_entry()].pos) >= GROUP_DWS then
          open_entry();
        end;

        -- DLLP hole
        -- The hole runs to the beat end, and the beat waits a cycle for the
        -- TLP held back behind it. No hole is left while new TLPs are held
        -- back. A whole-beat hole is left out because the 12-DW buffer has no
        -- room for it in front of a long TLP.
        if marker = HOLE & !replay_request & address(write_pos) % BEAT_DWS != 0
           & room(BEAT_DWS - address(write_pos) % BEAT_DWS + offer_length) then
          write_marker(BEAT_DWS - address(write_pos) % BEAT_DWS, true);
          return;
        end;
      end;
    end;
  end;
end;

-- CANONICAL FORM
-- No step changes when every address moves by whole beats, every sequence
-- number by one amount or the start table by whole entries. Each cycle ends
-- by moving the state so that the purge pointer is in the first beat,
-- ACKD_SEQ is SEQ_SPACE - 1 and the oldest entry is entry 0, and such states
-- are stored once. OLD_GROUPS opens groups by sequence number modulo
-- GROUP_TLPS, so there sequence numbers move by whole groups only.
procedure normalize();
var
  shift : Pos;
  turn : Seq;
  old_buffer : array [Address] of Word;
  old_table : array [TableIndex] of Entry;
  word : Word;
begin
  shift := purge_pos - purge_pos % BEAT_DWS;
  turn := seq_add(ackd_seq, 1);
  if OLD_GROUPS then
    turn := turn - turn % GROUP_TLPS;
  end;

  -- Buffer
  old_buffer := buffer;
  for a : Address do
    word := old_buffer[a];
    if !isundefined(word.kind) & word.kind = PACKET then
      word.seq := seq_diff(word.seq, turn);
    end;
    buffer[address(pos_diff(a, shift))] := word;
  end;
  if !isundefined(commit.kind) & commit.kind = PACKET then
    commit.seq := seq_diff(commit.seq, turn);
  end;

  -- Start table
  old_table := table;
  undefine table;
  for i : TableIndex do
    if i < table_count then
      table[i].pos := pos_diff(old_table[(table_head + i) % TABLE_ENTRIES].pos, shift);
      table[i].first := seq_diff(old_table[(table_head + i) % TABLE_ENTRIES].first, turn);
    end;
  end;
  table_head := 0;

  -- Pointers and sequence numbers
  write_pos := pos_diff(write_pos, shift);
  purge_pos := pos_diff(purge_pos, shift);
  next_transmit_seq := seq_diff(next_transmit_seq, turn);
  ackd_seq := seq_diff(ackd_seq, turn);
  if !isundefined(tlp_start) then tlp_start := pos_diff(tlp_start, shift); end;
  if !isundefined(tlp_seq) then tlp_seq := seq_diff(tlp_seq, turn); end;
  if !isundefined(read_pos) then read_pos := pos_diff(read_pos, shift); end;
  if !isundefined(read_seq) then read_seq := seq_diff(read_seq, turn); end;
  if !isundefined(expect_seq) then expect_seq := seq_diff(expect_seq, turn); end;
end;

-- CYCLE
ruleset offered : Offered; choice : 0..1; nullify : boolean; marker : Marker;
        kind : Dllp; offset : Count; timeout : boolean do
  rule "cycle"
    -- Acks cover only TLPs whose end is written.
    (kind = NONE -> offset = 0)
    & (kind != NONE -> offset + (writing ? 1 : 0) <= unacked())
    & (offered > 0 | (choice = 0 & !nullify))
    & (offered = 0 | offered = BEAT_DWS -> marker != OFFSET)
    & (offered = 0 | nullify -> marker != HOLE)
    & (marker != NO_MARKER -> !nullify)
    & (timeout -> unacked() > 0 & !replay_active & !replay_request & kind != NAK)
    -- Fire the length and nullify choices only in cycles where they act, to
    -- avoid firing the same step several times.
    & (choice = 1 -> !writing | tlp_length - tlp_index < offered)
    & (nullify -> writing & tlp_length - tlp_index <= offered)
  ==>
  begin
    purge_step();
    take_dllp(kind, offset, timeout);
    if replay_active then
      replay_step();
    elsif replay_request & !writing then
      if unacked() = 0 then
        replay_request := false;
      else
        replay_active := true;
        replay_request := false;
        read_pos := purge_pos;
        read_remaining := 0;
        expect_seq := seq_add(ackd_seq, 1);
      end;
    else
      write_step(offered, choice, nullify, marker);
    end;
    normalize();
  end;
end;

-- START
ruleset choice : 0..1 do
startstate "empty after Inactive"
begin
  offer_length := tlp_length_of(choice);

  undefine buffer;
  write_pos := 0;
  purge_pos := 0;
  next_transmit_seq := 0;
  ackd_seq := SEQ_SPACE - 1;
  undefine commit;

  undefine table;
  table[0].pos := 0;
  table[0].first := 0;
  table_head := 0;
  table_count := 1;
  group_tlps := 0;

  writing := false;
  undefine tlp_seq;
  undefine tlp_start;
  undefine tlp_length;
  undefine tlp_index;

  replay_request := false;
  replay_active := false;
  undefine read_pos;
  undefine read_seq;
  read_remaining := 0;
  undefine expect_seq;
end;
end;

-- PROPERTIES
invariant "free space is exactly the undefined DWs"
  forall a : Address do
    live_address(a) = !isundefined(buffer[a].kind)
  end;

invariant "every unacknowledged TLP is held"
  forall s : Seq do
    acked(s) |
    exists a : Address do
      !isundefined(buffer[a].kind) & buffer[a].kind = PACKET
      & buffer[a].seq = s & buffer[a].index = 0
    end
  end;

invariant "purge pointer at the oldest group start"
  table[table_head].pos = purge_pos;

invariant "group starts in order inside the live region"
  forall i : 0..TABLE_ENTRIES-2 do
    i + 1 >= table_count |
    pos_diff(table[(table_head + i + 1) % TABLE_ENTRIES].pos, purge_pos)
      >= pos_diff(table[(table_head + i) % TABLE_ENTRIES].pos, purge_pos)
  end;

invariant "outstanding TLPs inside the duplicate window"
  unacked() <= WINDOW_TLPS;

liveness "the offered TLP can always be taken"
  !writing & !replay_active & !replay_request & room(offer_length);
