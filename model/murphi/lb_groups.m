-- SIZES AND VARIANTS

const
  GROUPS     : 4;
  SLOTS      : 8;
  MAX_HEIGHT : 10;                      -- lines in a frame, 1 to MAX_HEIGHT
  FRAMES     : 5;                       -- frame tag modulus, above the frames that fit in the groups
  DEPTH      : 8;                       -- events on their way to the top

  -- False lets bm_open leave while the previous frame's last line end is
  -- still waiting for its write slot, which the interface does not forbid.
  OPEN_AFTER_CLOSE : true;

  -- False counts the writer's first line while its line end is still the next
  -- event on its way to the top, one step before the top has taken it.
  COUNT_AFTER_LINE_END : true;

type
  group_t  : 0..GROUPS-1;
  slot_t   : 0..SLOTS-1;
  line_t   : 0..MAX_HEIGHT-1;
  lines_t  : 0..SLOTS;
  tag_t    : 0..FRAMES-1;
  depth_t  : 0..DEPTH;

  kind_t : enum { LINE_END, CLOSE, OPEN, RELEASE, HOLD_ON, HOLD_OFF };

  event_t : record
    kind : kind_t;
    tag  : tag_t;                       -- frame values of an open
  end;

  group_state_t : record
    full  : boolean;
    lines : 1..2;                       -- undefined while empty
    eof   : boolean;                    -- undefined unless full
    tag   : tag_t;                      -- frame values, undefined while empty
  end;

  writer_state_t : enum { W_IDLE, W_LINE, W_GAP };

  slot_data_t : record
    tag  : tag_t;
    line : line_t;
    last : boolean;
  end;

-- STATE

var
  -- buffer manager entry of the port
  top_group : array [group_t] of group_state_t;
  top_wp    : group_t;
  top_rp    : group_t;
  top_tag   : tag_t;                    -- writer's frame values from the last open
  top_held  : boolean;

  -- partition output register to the top, in order
  channel       : array [0..DEPTH-1] of event_t;
  channel_count : depth_t;

  -- answers as the partition sees them
  view_grant : boolean;
  view_lines : lines_t;
  view_eof   : boolean;
  view_tag   : tag_t;

  -- events still to be taken before an answer counts
  writer_wait  : depth_t;
  reader_wait  : depth_t;
  writer_stale : boolean;
  reader_stale : boolean;

  port_held : boolean;

  writer_state         : writer_state_t;
  writer_line          : line_t;
  writer_tag           : tag_t;
  writer_group         : group_t;
  writer_end_pending   : boolean;       -- line end request waiting for its slot
  writer_close_pending : boolean;

  reader_line  : line_t;
  reader_base  : line_t;                -- first line of the oldest held group
  reader_group : group_t;
  reader_tag   : tag_t;

  -- contents of the line slots, for checking only
  slot_data : array [slot_t] of slot_data_t;

  -- set together, each cleared by its side's next line; no reset meanwhile
  watch_writer : boolean;
  watch_reader : boolean;

-- CHANNEL

procedure send(kind : kind_t);
begin
  assert channel_count < DEPTH "event channel overflow";
  channel[channel_count].kind := kind;
  channel_count := channel_count + 1;
end;

procedure send_open(tag : tag_t);
begin
  send(OPEN);
  channel[channel_count - 1].tag := tag;
end;

procedure pop();
begin
  for i := 0 to DEPTH - 2 do
    channel[i] := channel[i + 1];
  end;
  undefine channel[DEPTH - 1];
  channel_count := channel_count - 1;
  if writer_wait > 0 then
    writer_wait := writer_wait - 1;
  end;
  if reader_wait > 0 then
    reader_wait := reader_wait - 1;
  end;
end;

-- TOP

procedure free_group(g : group_t);
begin
  top_group[g].full := false;
  undefine top_group[g].lines;
  undefine top_group[g].eof;
  undefine top_group[g].tag;
end;

procedure top_reset();
begin
  for g : group_t do
    free_group(g);
  end;
  top_wp := 0;
  top_rp := 0;
  undefine top_tag;
end;

procedure top_take(event : event_t);
var
  last : group_t;
begin
  if event.kind = HOLD_ON then
    top_held := true;
    top_reset();
    return;
  end;
  if event.kind = HOLD_OFF then
    assert top_held "hold end without hold";
    top_held := false;
    return;
  end;
  assert !top_held "event during hold";

  switch event.kind
  case OPEN:
    top_tag := event.tag;

  case LINE_END:
    assert !top_group[top_wp].full "line end into a full group";
    assert !isundefined(top_tag) "line end before any open";
    top_group[top_wp].tag := top_tag;
    if isundefined(top_group[top_wp].lines) then
      top_group[top_wp].lines := 1;
    else
      top_group[top_wp].lines := 2;
      top_group[top_wp].full := true;
      top_group[top_wp].eof := false;
      top_wp := (top_wp + 1) % GROUPS;
    end;

  case CLOSE:
    if !top_group[top_wp].full & !isundefined(top_group[top_wp].lines) then
      top_group[top_wp].full := true;
      top_group[top_wp].eof := true;
      top_wp := (top_wp + 1) % GROUPS;
    else
      last := (top_wp + GROUPS - 1) % GROUPS;
      assert top_group[last].full "close without a line";
      assert !top_group[last].eof "close of a closed frame";
      top_group[last].eof := true;
    end;

  case RELEASE:
    assert top_group[top_rp].full "release of a free group";
    for s : slot_t do
      if s / 2 = top_rp then
        undefine slot_data[s];
      end;
    end;
    free_group(top_rp);
    top_rp := (top_rp + 1) % GROUPS;

  else
    error "unknown event";
  end;
end;

procedure refresh_view();
var
  g     : group_t;
  count : lines_t;
  done  : boolean;
begin
  view_grant := !top_group[top_wp].full;
  count := 0;
  view_eof := false;
  done := false;
  for k := 0 to GROUPS - 1 do
    g := (top_rp + k) % GROUPS;
    if !done then
      if top_group[g].full then
        count := count + top_group[g].lines;
        if top_group[g].eof then
          view_eof := true;
          done := true;
        end;
      else
        -- writer's first line
        if g = top_wp & !isundefined(top_group[g].lines) then
          count := count + 1;
        elsif g = top_wp & !COUNT_AFTER_LINE_END & channel_count > 0 then
          if channel[0].kind = LINE_END then
            count := count + 1;
          end;
        end;
        done := true;
      end;
    end;
  end;
  view_lines := count;
  if !isundefined(top_group[top_rp].lines) then
    view_tag := top_group[top_rp].tag;
  else
    undefine view_tag;
  end;
end;

-- PARTITION

procedure port_reset();
begin
  writer_state := W_IDLE;
  undefine writer_line;
  writer_tag := FRAMES - 1;
  writer_group := 0;
  writer_end_pending := false;
  writer_close_pending := false;

  reader_line := 0;
  reader_base := 0;
  reader_group := 0;
  reader_tag := 0;

  undefine view_grant;
  undefine view_lines;
  undefine view_eof;
  undefine view_tag;
  writer_stale := true;
  reader_stale := true;
  writer_wait := channel_count;
  reader_wait := channel_count;

  -- nothing written before a reset may be read after it
  undefine slot_data;
end;

-- The line just written is the frame's last. A close always moves the group on,
-- through the close itself for an odd count and through the line end otherwise.
procedure writer_close();
var
  group : group_t;
begin
  group := writer_group;
  if writer_line % 2 = 1 then
    group := (writer_group + GROUPS - 1) % GROUPS;
  end;
  slot_data[2 * group + writer_line % 2].last := true;
  writer_group := (group + 1) % GROUPS;
  writer_close_pending := true;
  writer_state := W_IDLE;
  undefine writer_line;
end;

startstate "power-up"
begin
  top_held := false;
  top_reset();
  undefine channel;
  channel_count := 0;
  port_held := false;
  port_reset();
  refresh_view();
  writer_stale := false;
  reader_stale := false;
  watch_writer := false;
  watch_reader := false;
end;

-- CAMERA AND WRITER

rule "frame start"
  !port_held & writer_state = W_IDLE &
  (!OPEN_AFTER_CLOSE | (!writer_end_pending & !writer_close_pending))
==>
begin
  writer_tag := (writer_tag + 1) % FRAMES;
  send_open(writer_tag);
  writer_state := W_LINE;
  writer_line := 0;
end;

rule "frame start cuts open frame"
  !port_held & writer_state = W_GAP
==>
begin
  writer_close();
end;

rule "line start"
  !port_held & writer_state = W_GAP & writer_line + 1 < MAX_HEIGHT
==>
begin
  writer_line := writer_line + 1;
  writer_state := W_LINE;
end;

ruleset frame_end : boolean do
  rule "write line"
    !port_held & writer_state = W_LINE &
    !writer_end_pending & !writer_close_pending &
    (writer_line % 2 = 1 | (!writer_stale & view_grant))
  ==>
  var
    slot : slot_t;
  begin
    slot := 2 * writer_group + writer_line % 2;

    -- ownership
    assert !top_group[writer_group].full "writer in a full group";
    assert writer_line % 2 = 1 | top_wp = writer_group "writer pointer differs";
    assert isundefined(slot_data[slot].tag) "writer over unread line";

    cover writer_line >= 2 * GROUPS "writer wraps inside its frame";
    cover channel_count > 0 & writer_line % 2 = 0 "line start with events in flight";

    slot_data[slot].tag := writer_tag;
    slot_data[slot].line := writer_line;
    slot_data[slot].last := false;
    writer_end_pending := true;
    if writer_line % 2 = 1 then
      writer_group := (writer_group + 1) % GROUPS;
    end;

    if frame_end then
      writer_close();
    else
      writer_state := W_GAP;
    end;

    watch_writer := false;
  end;
end;

rule "line end request"
  !port_held & writer_end_pending
==>
begin
  send(LINE_END);
  writer_end_pending := false;
  writer_wait := channel_count;
  writer_stale := true;
end;

rule "close"
  !port_held & writer_close_pending & !writer_end_pending
==>
begin
  send(CLOSE);
  writer_close_pending := false;
  writer_wait := channel_count;
  writer_stale := true;
end;

-- READER

rule "read line"
  !port_held & !reader_stale & view_lines > 0 &
  (view_eof | reader_line + 2 < reader_base + view_lines)
==>
var
  height : 0..SLOTS + MAX_HEIGHT;
  top    : 0..SLOTS + MAX_HEIGHT;
  row    : 0..MAX_HEIGHT + 4;
  group  : group_t;
  slot   : slot_t;
  count  : 0..GROUPS;
  last   : boolean;
begin
  assert top_rp = reader_group "reader pointer differs";
  assert view_tag = reader_tag "frame values of another frame";

  if view_eof then
    height := reader_base + view_lines;
    assert reader_line < height "frame ends above reader";
    top := height - 1;
  else
    top := reader_line + 2;
  end;

  -- five rows, clamped to the frame
  for r := 0 to 4 do
    if reader_line + r < 2 then
      row := 0;
    elsif reader_line + r - 2 > top then
      row := top;
    else
      row := reader_line + r - 2;
    end;
    assert row >= reader_base "row already released";
    group := (reader_group + (row - reader_base) / 2) % GROUPS;
    slot := 2 * group + row % 2;
    assert top_group[group].full | (row % 2 = 0 & !isundefined(top_group[group].lines))
      "reader reads a line not written";
    cover !top_group[group].full "reader reads the writer's first line";
    assert !isundefined(slot_data[slot].tag) "reader finds no line";
    assert slot_data[slot].tag = reader_tag "line of another frame";
    assert slot_data[slot].line = row "line out of order";
  end;

  slot := 2 * ((reader_group + (reader_line - reader_base) / 2) % GROUPS) + reader_line % 2;
  last := false;
  if view_eof then
    last := reader_line = height - 1;
  end;
  if last then
    assert slot_data[slot].last "frame ends early";
    count := (height - reader_base + 1) / 2;
    cover count > 1 "frame end frees several groups";
    for i := 1 to count do
      send(RELEASE);
    end;
    reader_group := (reader_group + count) % GROUPS;
    reader_tag := (reader_tag + 1) % FRAMES;
    reader_line := 0;
    reader_base := 0;
    reader_wait := channel_count;
    reader_stale := true;
  else
    assert !slot_data[slot].last "reader passes the last line";
    if reader_base + 2 < reader_line then
      cover writer_state = W_LINE & writer_line % 2 = 0 & !writer_stale & !view_grant
        "release frees a waiting writer";
      send(RELEASE);
      reader_base := reader_base + 2;
      reader_group := (reader_group + 1) % GROUPS;
      reader_wait := channel_count;
      reader_stale := true;
    end;
    reader_line := reader_line + 1;
  end;

  watch_reader := false;
end;

-- TOP AND ANSWERS

rule "top takes event"
  channel_count > 0
==>
begin
  top_take(channel[0]);
  pop();
end;

rule "answers reach port"
  !port_held
==>
begin
  refresh_view();
  if writer_wait = 0 then
    writer_stale := false;
  end;
  if reader_wait = 0 then
    reader_stale := false;
  end;
end;

-- PORT RESET

rule "port reset"
  !port_held & !watch_writer & !watch_reader
==>
begin
  cover channel_count > 0 "reset with events in flight";
  port_held := true;
  send(HOLD_ON);
  port_reset();
end;

-- The reset is far longer than the answer latency, so the top has taken
-- the hold before the port leaves it.
rule "port reset ends"
  port_held & channel_count = 0 & top_held
==>
begin
  port_held := false;
  send(HOLD_OFF);
  writer_wait := channel_count;
  reader_wait := channel_count;
end;

-- PROGRESS

rule "watch progress"
  !watch_writer & !watch_reader
==>
begin
  watch_writer := true;
  watch_reader := true;
end;

-- PROPERTIES

invariant "one writer group"
  top_held | writer_stale | writer_end_pending | writer_close_pending |
  top_wp = writer_group;

invariant "one reader group"
  top_held | reader_stale | top_rp = reader_group;

cover "writer stalls"
  !port_held & writer_state = W_LINE & writer_line % 2 = 0 & !writer_stale &
  !writer_end_pending & !writer_close_pending & !view_grant;

cover "stale grant"
  writer_stale & !isundefined(view_grant) & view_grant & top_group[top_wp].full;

cover "eight lines held"
  !reader_stale & view_lines = SLOTS;

liveness "writer progresses" !watch_writer;

liveness "reader progresses" !watch_reader;
