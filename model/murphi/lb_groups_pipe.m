-- SIZES AND VARIANTS

const
  GROUPS      : 4;
  SLOTS       : 8;
  MAX_HEIGHT  : 3;                      -- lines in a frame, 1 to MAX_HEIGHT
  FRAMES      : 6;                      -- frame tag modulus, above the frames in flight
  ANSWER_WAIT : 8;                      -- cycles from an event to an answer read that depends on it
  RELEASE_WAIT : 6;                     -- cycles from a release to the first answer read after it

  -- False lets bm_open leave in any cycle after its frame start is taken,
  -- and the top then takes an open and a line end of one cycle in either order.
  OPEN_AFTER_CLOSE : true;

  -- False starts the answer wait only at events, not at the end of bm_hold.
  WAIT_AFTER_HOLD : true;

  -- False leaves out the progress check, which is slow beyond short frames.
  PROGRESS : true;

type
  group_t  : 0..GROUPS-1;
  slot_t   : 0..SLOTS-1;
  line_t   : 0..MAX_HEIGHT-1;
  height_t : 1..MAX_HEIGHT;
  lines_t  : 0..SLOTS;
  tag_t    : 0..FRAMES-1;
  wait_t   : 0..ANSWER_WAIT-1;
  records_t : 0..2;

  camera_t : enum { CAM_NONE, CAM_FRAME_START, CAM_LINE_START, CAM_LINE_END, CAM_FRAME_END };

  -- partition output register as it travels to the top
  event_t : record
    req_valid : boolean;
    req_write : boolean;
    req_slot  : slot_t;
    req_tag   : tag_t;                  -- written, or expected by a read
    req_line  : line_t;
    req_epoch : boolean;
    open      : boolean;
    open_tag  : tag_t;
    close     : boolean;
    release   : boolean;
    hold      : boolean;
  end;

  answer_t : record
    grant : boolean;
    lines : lines_t;
    eof   : boolean;
    tag   : tag_t;
  end;

  group_state_t : record
    full  : boolean;
    lines : 1..2;
    eof   : boolean;
    tag   : tag_t;
  end;

  write_t : record
    slot  : slot_t;
    line  : line_t;
    tag   : tag_t;
  end;

  writer_phase_t : enum { W_IDLE, W_LINE, W_GAP };
  reader_phase_t : enum { R_WAIT, R_READ, R_DONE };

  slot_data_t : record
    tag  : tag_t;
    line : line_t;
  end;

-- STATE

var
  slot : slot_t;                        -- partition's copy of bank_slot

  -- partition output register, top input register
  port_next : event_t;                  -- loaded at the end of this cycle, undefined between rules
  port_out  : event_t;
  top_in    : event_t;

  -- buffer manager entry
  top_group : array [group_t] of group_state_t;
  top_wp    : group_t;
  top_rp    : group_t;
  top_tag   : tag_t;

  -- top view register, top answer register, partition answer register
  top_view    : answer_t;
  top_answer  : answer_t;
  port_answer : answer_t;

  port_held : boolean;

  writer_phase         : writer_phase_t;
  writer_line          : line_t;
  writer_tag           : tag_t;
  writer_group         : group_t;
  writer_wait          : wait_t;
  writer_word_valid    : boolean;
  writer_word          : write_t;
  writer_close_pending : boolean;
  writer_open_pending  : boolean;

  reader_phase    : reader_phase_t;
  reader_line     : line_t;
  reader_base     : line_t;
  reader_group    : group_t;
  reader_wait     : wait_t;
  reader_mask     : array [slot_t] of boolean;
  reader_releases : 0..GROUPS;
  reader_last     : boolean;            -- the line being read ends its frame
  reader_records  : records_t;          -- lines set up whose windows have not all left

  -- for checking only
  epoch        : boolean;
  slot_data    : array [slot_t] of slot_data_t;
  frame_height : array [tag_t] of height_t;
  watch_writer : boolean;
  watch_reader : boolean;

-- TOP

procedure clear_event(var event : event_t);
begin
  undefine event;
  event.req_valid := false;
  event.open := false;
  event.close := false;
  event.release := false;
  event.hold := false;
end;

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

procedure take_open();
begin
  top_tag := top_in.open_tag;
end;

procedure take_line_end();
begin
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
end;

procedure take_close();
var
  last : group_t;
begin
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
end;

-- Group numbers count from the top's reader pointer, so that it always reads
-- 0. Every index turns with it, the slot count included, which makes this a
-- symmetry of the protocol.
procedure turn_slot(var s : slot_t);
begin
  if !isundefined(s) then
    s := (s + SLOTS - 2) % SLOTS;
  end;
end;

procedure turn_groups();
var
  groups : array [group_t] of group_state_t;
  mask   : array [slot_t] of boolean;
  data   : array [slot_t] of slot_data_t;
begin
  groups := top_group;
  mask := reader_mask;
  data := slot_data;
  for g : group_t do
    top_group[g] := groups[(g + 1) % GROUPS];
  end;
  for s : slot_t do
    reader_mask[s] := mask[(s + 2) % SLOTS];
    slot_data[s] := data[(s + 2) % SLOTS];
  end;
  top_wp := (top_wp + GROUPS - 1) % GROUPS;
  top_rp := (top_rp + GROUPS - 1) % GROUPS;
  writer_group := (writer_group + GROUPS - 1) % GROUPS;
  reader_group := (reader_group + GROUPS - 1) % GROUPS;
  turn_slot(slot);
  turn_slot(writer_word.slot);
  turn_slot(port_next.req_slot);
  turn_slot(port_out.req_slot);
  turn_slot(top_in.req_slot);
end;

procedure take_release();
begin
  assert top_group[top_rp].full "release of a free group";
  undefine slot_data[2 * top_rp];
  undefine slot_data[2 * top_rp + 1];
  free_group(top_rp);
  top_rp := (top_rp + 1) % GROUPS;
  turn_groups();
end;

-- bank access at the SRAM input latch
procedure take_request();
var
  group : group_t;
begin
  group := top_in.req_slot / 2;
  if top_in.req_epoch = epoch then
    if top_in.req_write then
      assert !top_group[group].full "write into a full group";
      assert isundefined(slot_data[top_in.req_slot].tag) "write over a line still held";
      slot_data[top_in.req_slot].tag := top_in.req_tag;
      slot_data[top_in.req_slot].line := top_in.req_line;
    else
      assert top_group[group].full | (top_in.req_slot % 2 = 0 & !isundefined(top_group[group].lines))
        "read of a line not written";
      cover !top_group[group].full "read of the writer's first line";
      assert !isundefined(slot_data[top_in.req_slot].tag) "read finds no line";
      assert slot_data[top_in.req_slot].tag = top_in.req_tag "read of another frame";
      assert slot_data[top_in.req_slot].line = top_in.req_line "read of the wrong line";
    end;
  end;
end;

procedure top_take(open_first : boolean);
begin
  if top_in.hold then
    if WAIT_AFTER_HOLD then
      assert writer_group = 0 & reader_group = 0 "pointers differ after reset";
    end;
    top_reset();
    return;
  end;

  if top_in.req_valid then
    take_request();
  end;
  if top_in.open & open_first then
    take_open();
  end;
  if top_in.req_valid then
    if top_in.req_write then
      take_line_end();
    end;
  end;
  if top_in.close then
    take_close();
  end;
  if top_in.open & !open_first then
    take_open();
  end;
  if top_in.release then
    take_release();
  end;
end;

procedure compute_answer(var answer : answer_t);
var
  g     : group_t;
  count : lines_t;
  done  : boolean;
begin
  answer.grant := !top_group[top_wp].full;
  count := 0;
  answer.eof := false;
  done := false;
  for k := 0 to GROUPS - 1 do
    g := (top_rp + k) % GROUPS;
    if !done then
      if top_group[g].full then
        count := count + top_group[g].lines;
        if top_group[g].eof then
          answer.eof := true;
          done := true;
        end;
      else
        -- writer's first line
        if g = top_wp & !isundefined(top_group[g].lines) then
          count := count + 1;
        end;
        done := true;
      end;
    end;
  end;
  answer.lines := count;
  if !isundefined(top_group[top_rp].lines) then
    answer.tag := top_group[top_rp].tag;
  else
    undefine answer.tag;
  end;
end;

-- PARTITION

procedure port_reset();
begin
  writer_phase := W_IDLE;
  undefine writer_line;
  writer_tag := FRAMES - 1;
  -- Releases still on their way turn the groups once more before the hold
  -- reaches the top, so the pointers start that far ahead.
  writer_group := 0;
  if port_out.release then
    writer_group := writer_group + 1;
  end;
  if top_in.release then
    writer_group := writer_group + 1;
  end;
  writer_wait := ANSWER_WAIT - 1;
  writer_word_valid := false;
  undefine writer_word;
  writer_close_pending := false;
  writer_open_pending := false;

  reader_phase := R_WAIT;
  reader_line := 0;
  reader_base := 0;
  reader_group := writer_group;
  reader_wait := ANSWER_WAIT - 1;
  for s : slot_t do
    reader_mask[s] := false;
  end;
  reader_releases := 0;
  reader_last := false;
  reader_records := 0;

  epoch := !epoch;
  undefine slot_data;
  undefine frame_height;
end;

-- The frame's last line is the current one; the group always moves on.
procedure writer_close();
begin
  assert !writer_close_pending "close before the last one left";
  frame_height[writer_tag] := writer_line + 1;
  if writer_line % 2 = 0 then
    writer_group := (writer_group + 1) % GROUPS;
  end;
  writer_close_pending := true;
end;

procedure writer_cycle(camera : camera_t);
var
  first : boolean;
  wrote : boolean;
begin
  -- write request in its slot
  wrote := false;
  if writer_word_valid & writer_word.slot = slot then
    first := writer_word.line % 2 = 0;
    if !first | (writer_wait = 0 & port_answer.grant) then
      if !OPEN_AFTER_CLOSE | !writer_open_pending | writer_word.tag != writer_tag then
        port_next.req_valid := true;
        port_next.req_write := true;
        port_next.req_slot := writer_word.slot;
        port_next.req_tag := writer_word.tag;
        port_next.req_line := writer_word.line;
        port_next.req_epoch := epoch;
        writer_word_valid := false;
        undefine writer_word;
        wrote := true;
        watch_writer := false;
      end;
    end;
  end;

  -- close no earlier than the last line end, open no earlier than the close
  if writer_close_pending & !writer_word_valid then
    port_next.close := true;
    writer_close_pending := false;
  end;
  if writer_open_pending & (!OPEN_AFTER_CLOSE | !writer_close_pending) then
    port_next.open := true;
    port_next.open_tag := writer_tag;
    writer_open_pending := false;
  end;

  if port_next.close | wrote then
    writer_wait := ANSWER_WAIT - 1;
  elsif writer_wait > 0 then
    writer_wait := writer_wait - 1;
  end;

  -- camera beats as the writer takes them
  switch camera
  case CAM_FRAME_START:
    if writer_phase = W_GAP then
      writer_close();
    end;
    writer_tag := (writer_tag + 1) % FRAMES;
    undefine frame_height[writer_tag];
    writer_open_pending := true;
    writer_line := 0;
    writer_phase := W_LINE;
  case CAM_LINE_START:
    writer_line := writer_line + 1;
    writer_phase := W_LINE;
  case CAM_LINE_END, CAM_FRAME_END:
    writer_word_valid := true;
    writer_word.slot := 2 * writer_group + writer_line % 2;
    writer_word.line := writer_line;
    writer_word.tag := writer_tag;
    if writer_line % 2 = 1 then
      writer_group := (writer_group + 1) % GROUPS;
    end;
    if camera = CAM_FRAME_END then
      writer_close();
      writer_phase := W_IDLE;
      undefine writer_line;
    else
      writer_phase := W_GAP;
    end;
  else
  end;
end;

function camera_allowed(camera : camera_t) : boolean;
begin
  switch camera
  case CAM_NONE:
    return true;
  case CAM_FRAME_START:
    return writer_phase != W_LINE & !writer_open_pending;
  case CAM_LINE_START:
    return writer_phase = W_GAP & writer_line + 1 < MAX_HEIGHT;
  case CAM_LINE_END:
    return writer_phase = W_LINE & !writer_word_valid;
  case CAM_FRAME_END:
    return writer_phase = W_LINE & !writer_word_valid;
  end;
  return false;
end;

function slot_line(s : slot_t) : 0..SLOTS + MAX_HEIGHT;
begin
  return reader_base + 2 * ((s / 2 + GROUPS - reader_group) % GROUPS) + s % 2;
end;

-- The line's slots are taken from the given oldest group and its first line,
-- which are those of the answer: the reader's own before a release that has
-- not left yet.
procedure reader_start(base : line_t; group0 : group_t);
var
  top   : 0..SLOTS + MAX_HEIGHT;
  row   : 0..SLOTS + MAX_HEIGHT;
  group : group_t;
begin
  assert top_rp = group0 "reader pointer differs";
  assert port_answer.tag = 0 "frame values of another frame";
  reader_last := false;
  if port_answer.eof then
    top := base + port_answer.lines - 1;
    if reader_line = top then
      reader_last := true;
      assert !isundefined(frame_height[0]) "frame end of a frame not written";
      assert frame_height[0] = top + 1 "frame height differs";
    end;
  else
    top := reader_line + 2;
  end;
  for r := 0 to 4 do
    if reader_line + r < 2 then
      row := 0;
    elsif reader_line + r - 2 > top then
      row := top;
    else
      row := reader_line + r - 2;
    end;
    assert row >= reader_base "row already released";
    group := (group0 + (row - base) / 2) % GROUPS;
    reader_mask[2 * group + row % 2] := true;
  end;
  reader_records := reader_records + 1;
  reader_phase := R_READ;
end;

function lines_ready(base : line_t) : boolean;
var
  lines : 0..SLOTS + MAX_HEIGHT;
begin
  lines := base + port_answer.lines;
  if port_answer.eof then
    assert reader_line < lines "frame ends above reader";
  end;
  return port_answer.lines > 0 & (port_answer.eof | reader_line + 2 < lines);
end;

-- Tags count frames from the one being read, so that tag 0 is always the
-- reader's frame. This keeps the state count down and checks nothing less.
procedure shift_tag(var tag : tag_t);
begin
  if !isundefined(tag) then
    tag := (tag + FRAMES - 1) % FRAMES;
  end;
end;

procedure shift_event(var event : event_t);
begin
  shift_tag(event.req_tag);
  shift_tag(event.open_tag);
end;

procedure shift_tags();
begin
  for g : group_t do
    shift_tag(top_group[g].tag);
  end;
  shift_tag(top_tag);
  shift_tag(top_view.tag);
  shift_tag(top_answer.tag);
  shift_tag(port_answer.tag);
  shift_tag(writer_tag);
  shift_tag(writer_word.tag);
  for s : slot_t do
    shift_tag(slot_data[s].tag);
  end;
  for t := 0 to FRAMES - 2 do
    if isundefined(frame_height[t + 1]) then
      undefine frame_height[t];
    else
      frame_height[t] := frame_height[t + 1];
    end;
  end;
  undefine frame_height[FRAMES - 1];
  shift_event(port_next);
  shift_event(port_out);
  shift_event(top_in);
end;

procedure reader_done();
begin
  if reader_last then
    reader_releases := (reader_line - reader_base + 2) / 2;
    reader_group := (reader_group + reader_releases) % GROUPS;
    shift_tags();
    reader_line := 0;
    reader_base := 0;
  else
    if reader_base + 2 < reader_line then
      reader_releases := 1;
      reader_base := reader_base + 2;
      reader_group := (reader_group + 1) % GROUPS;
    end;
    reader_line := reader_line + 1;
  end;
  watch_reader := false;
end;

-- A line's groups are released in the cycle after its last read, and the
-- next line of the frame is set up in that cycle on the answer from before
-- the release. ready takes the windows of the oldest line set up.
procedure reader_cycle(ready : boolean);
var
  empty      : boolean;
  waited     : boolean;
  last       : boolean;
  old_base   : line_t;
  old_group  : group_t;
begin
  waited := reader_releases = 0 & reader_wait = 0;
  if reader_releases > 0 & !port_out.release then
    port_next.release := true;
    reader_releases := reader_releases - 1;
    reader_wait := RELEASE_WAIT - 1;
  elsif reader_wait > 0 then
    reader_wait := reader_wait - 1;
  end;

  switch reader_phase
  case R_WAIT:
    if waited & reader_records < 2 then
      if lines_ready(reader_base) then
        reader_start(reader_base, reader_group);
      end;
    end;
  case R_DONE:
    last := reader_last;
    old_base := reader_base;
    old_group := reader_group;
    reader_done();
    reader_phase := R_WAIT;
    if !last & waited & reader_records < 2 then
      if lines_ready(old_base) then
        reader_start(old_base, old_group);
      end;
    end;
  else
  end;

  if reader_phase = R_READ & reader_mask[slot] then
    assert !port_next.req_valid "writer and reader in one slot";
    port_next.req_valid := true;
    port_next.req_write := false;
    port_next.req_slot := slot;
    port_next.req_tag := 0;
    port_next.req_line := slot_line(slot);
    port_next.req_epoch := epoch;
    reader_mask[slot] := false;
    empty := true;
    for s : slot_t do
      if reader_mask[s] then
        empty := false;
      end;
    end;
    if empty then
      reader_phase := R_DONE;
    end;
  end;

  if ready then
    reader_records := reader_records - 1;
  end;
end;

startstate "power-up"
begin
  slot := 0;
  clear_event(port_out);
  clear_event(top_in);
  undefine port_next;
  top_reset();
  compute_answer(top_view);
  top_answer := top_view;
  port_answer := top_answer;
  port_held := false;
  epoch := false;
  port_reset();
  writer_wait := 0;
  reader_wait := 0;
  watch_writer := false;
  watch_reader := false;
end;

-- CORE CYCLE

ruleset camera : camera_t; ready : boolean; hold : boolean; open_first : boolean do
  rule "cycle"
    camera_allowed(camera) &
    (ready -> reader_records = 2 | (reader_records = 1 & reader_phase != R_READ)) &
    (open_first -> !OPEN_AFTER_CLOSE & top_in.open & top_in.req_valid & top_in.req_write) &
    (hold -> port_held | (!watch_writer & !watch_reader)) &
    ((hold | port_held) -> (camera = CAM_NONE & !ready))
  ==>
  begin
    clear_event(port_next);

    -- partition
    if hold != port_held then
      port_held := hold;
      if hold then
        port_reset();
      end;
    end;
    if port_held then
      port_next.hold := true;
    else
      if !WAIT_AFTER_HOLD & port_out.hold then
        writer_wait := 0;
        reader_wait := 0;
      end;
      writer_cycle(camera);
      reader_cycle(ready);
    end;

    -- top and the registers between
    port_answer := top_answer;
    top_answer := top_view;
    compute_answer(top_view);
    top_take(open_first);
    top_in := port_out;
    port_out := port_next;
    undefine port_next;
    slot := (slot + 1) % SLOTS;
  end;
end;

rule "watch progress"
  PROGRESS & !watch_writer & !watch_reader
==>
begin
  watch_writer := true;
  watch_reader := true;
end;

-- PROPERTIES

cover "writer stalls"
  writer_word_valid & writer_word.slot = slot & writer_word.line % 2 = 0 &
  writer_wait = 0 & !port_answer.grant;

cover "release in flight"
  top_in.release | port_out.release;

cover "stale grant"
  writer_wait > 0 & port_answer.grant & top_group[top_wp].full;

cover "two releases at a frame end"
  reader_releases = 2;

-- Releases inside a frame need five lines, so the check is void below that.
cover "a line read while its release waits"
  MAX_HEIGHT < 5 | (reader_phase = R_READ & reader_releases > 0);

cover "two lines set up"
  reader_records = 2;

cover "line end, close and open in one cycle"
  top_in.req_valid & top_in.req_write & top_in.close & top_in.open;

cover "reset with a request in flight"
  port_held & top_in.req_valid;

liveness "writer progresses" !watch_writer;

liveness "reader progresses" !watch_reader;
