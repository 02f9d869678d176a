const
  SLOTS : 2;
  SUBPAGES : 1;
  ENTRIES : 2;
  QUEUE_DEPTH : 2;
  OWED_LIMIT : 2;

  -- edges after the last match for which commits still join the set
  WINDOW : 3;

  -- a set is released no earlier than this many edges after its last match
  RELEASE_DELAY : 5;

  -- false lets the match see an entry as it was before a commit applied
  -- at the match edge
  MATCH_SEES_COMMIT : true;

  -- B revision: the queue head yields its bank to lookups until it has
  -- waited four edges since its acceptance or six entries are queued
  HEAD_YIELDS : false;

  CHECK_LIVENESS : false;

  LOOKUPS : ENTRIES * SLOTS * SUBPAGES;
  WALKER_REQUESTS : 2 * SLOTS * (SUBPAGES + 1);

type
  Slot : 0..SLOTS-1;
  Subpage : 0..SUBPAGES-1;
  Entry : 0..ENTRIES-1;
  RequestId : scalarset(OWED_LIMIT);
  Position : 0..OWED_LIMIT-1;
  Owed : 0..OWED_LIMIT;
  QueuePosition : 0..QUEUE_DEPTH-1;
  Queued : 0..QUEUE_DEPTH;
  DrainSet : 0..1;
  Window : 0..WINDOW;
  Since : 0..RELEASE_DELAY-1;
  Vector : array [Subpage] of boolean;

  -- one sub-page, or SUBPAGES for all of them
  Shape : 0..SUBPAGES;

  Code : enum { PERMIT, FAULT, MISS, REPLAY };
  Op : enum { FILL, INVALIDATE };

  -- stage registers of one lookup pipe; code is known from edge 2 on
  Lookup : record
    valid : boolean;
    entry : Entry;
    slot : Slot;
    subpage : Subpage;
    code : Code;
  end;

  -- waited counts the edges since the entry's acceptance, up to 4
  QueueEntry : record
    op : Op;
    slot : Slot;
    vector : Vector;
    id : RequestId;
    waited : 0..4;
  end;

  Invalidate : record
    valid : boolean;
    slot : Slot;
    mask : Vector;
    id : RequestId;
  end;

  Word : record
    valid : boolean;
    vector : Vector;
  end;

  ShadowState : enum { SH_FREE, SH_UNCOMMITTED, SH_COMMITTED };

  ShadowEntry : record
    state : ShadowState;
    slot : Slot;
    subpage : Subpage;
    pending : array [DrainSet] of boolean;
    member : array [DrainSet] of boolean;
  end;

  -- since counts edges after the last match into the set, held is the
  -- registered OR of the set's member bits
  DrainSetState : record
    window : Window;
    since : Since;
    held : boolean;
  end;

  Drain : record
    valid : boolean;
    entry : Entry;
  end;

  Spc : record
    stage : array [1..4] of Lookup;
    result : Lookup;

    queue : array [QueuePosition] of QueueEntry;
    queued : Queued;
    store : array [Slot] of Word;
    written : array [0..2] of Invalidate;

    shadow : array [Entry] of ShadowEntry;
    commit : array [Entry] of boolean;
    drain : Drain;
    selected : array [Entry] of boolean;
    replay_mask : array [Entry] of boolean;
    open_set : DrainSet;
    drain_sets : array [DrainSet] of DrainSetState;

    order : array [Position] of RequestId;
    owed : Owed;
    ack_count : Owed;
    ready : boolean;
  end;

  -- complete and drain_set are the block's, doomed is a ghost that marks
  -- the stores whose permission the request revokes
  Request : record
    live : boolean;
    op : Op;
    slot : Slot;
    vector : Vector;
    complete : boolean;
    matched : boolean;
    drain_set : DrainSet;
    doomed : array [Entry] of boolean;
  end;

  BufferState : enum {
    SB_FREE,
    SB_WAITING,
    SB_PERMITTED,
    SB_BLOCKED,
    SB_COMMITTED
  };

  BufferEntry : record
    state : BufferState;
    slot : Slot;
    subpage : Subpage;
  end;

  WalkerSlot : enum { W_EMPTY, W_MAPPED, W_REVOKED };

var
  spc : Spc;
  request : array [RequestId] of Request;
  buffer : array [Entry] of BufferEntry;
  walker_slot : array [Slot] of WalkerSlot;

-- HELPERS

function bank(slot : Slot) : 0..15;
begin
  return slot % 16;
end;

function all_ones(vector : Vector) : boolean;
begin
  return forall index : Subpage do vector[index] end;
end;

procedure clear_lookup(var lookup : Lookup);
begin
  lookup.valid := false;
  undefine lookup.entry;
  undefine lookup.slot;
  undefine lookup.subpage;
  undefine lookup.code;
end;

procedure clear_invalidate(var written : Invalidate);
begin
  written.valid := false;
  undefine written.slot;
  undefine written.mask;
  undefine written.id;
end;

procedure free_shadow(var entry : ShadowEntry);
begin
  entry.state := SH_FREE;
  undefine entry.slot;
  undefine entry.subpage;
  for drain_set : DrainSet do
    entry.pending[drain_set] := false;
    entry.member[drain_set] := false;
  end;
end;

procedure free_request(id : RequestId);
begin
  request[id].live := false;
  undefine request[id].op;
  undefine request[id].slot;
  undefine request[id].vector;
  undefine request[id].complete;
  undefine request[id].matched;
  undefine request[id].drain_set;
  undefine request[id].doomed;
end;

procedure clear_doomed(entry : Entry);
begin
  for id : RequestId do
    if request[id].live then
      request[id].doomed[entry] := false;
    end;
  end;
end;

function in_set(id : RequestId; drain_set : DrainSet) : boolean;
begin
  if !request[id].live then
    return false;
  end;
  if !request[id].matched then
    return false;
  end;
  return request[id].drain_set = drain_set;
end;

function set_size(drain_set : DrainSet) : Owed;
var size : Owed;
begin
  size := 0;
  for id : RequestId do
    if in_set(id, drain_set) then
      size := size + 1;
    end;
  end;
  return size;
end;

-- INPUT CHOICES

function lookup_entry(lookup : 1..LOOKUPS) : Entry;
begin
  return (lookup - 1) / (SLOTS * SUBPAGES);
end;

function lookup_slot(lookup : 1..LOOKUPS) : Slot;
begin
  return ((lookup - 1) / SUBPAGES) % SLOTS;
end;

function lookup_subpage(lookup : 1..LOOKUPS) : Subpage;
begin
  return (lookup - 1) % SUBPAGES;
end;

function commits_entry(commits : 0..(1 << ENTRIES) - 1; entry : Entry) : boolean;
begin
  return ((commits >> entry) & 1) = 1;
end;

function walker_op(walker : 1..WALKER_REQUESTS) : Op;
begin
  if walker <= SLOTS * (SUBPAGES + 1) then
    return FILL;
  else
    return INVALIDATE;
  end;
end;

function walker_slot_of(walker : 1..WALKER_REQUESTS) : Slot;
begin
  return ((walker - 1) / (SUBPAGES + 1)) % SLOTS;
end;

function walker_shape(walker : 1..WALKER_REQUESTS) : Shape;
begin
  return (walker - 1) % (SUBPAGES + 1);
end;

-- grant for a write of the queue head at the coming edge
function head_granted(pre : Spc) : boolean;
begin
  if pre.queued = 0 then
    return false;
  end;
  if !HEAD_YIELDS | pre.queued >= 6 | pre.queue[0].waited = 4 then
    return true;
  end;
  if pre.stage[1].valid then
    return bank(pre.stage[1].slot) != bank(pre.queue[0].slot);
  end;
  return true;
end;

-- word seen at edge 2 by a lookup captured at edge 1, from the state
-- before edge 2
function read_code(pre : Spc; lookup : Lookup) : Code;
var word : Word;
begin
  -- the head written at this edge takes its bank
  if head_granted(pre) then
    if bank(pre.queue[0].slot) = bank(lookup.slot) then
      return REPLAY;
    end;
  end;

  -- write-queue bypass, youngest first
  word := pre.store[lookup.slot];
  for position : QueuePosition do
    if position < pre.queued then
      if pre.queue[position].slot = lookup.slot then
        word.valid := pre.queue[position].op = FILL;
        for index : Subpage do
          word.vector[index] :=
            pre.queue[position].op = FILL & pre.queue[position].vector[index];
        end;
      end;
    end;
  end;

  if !word.valid then
    return MISS;
  elsif word.vector[lookup.subpage] then
    return PERMIT;
  else
    return FAULT;
  end;
end;

-- a permit read at or before this edge, held or still in the pipe
function holds_permit(entry : Entry) : boolean;
begin
  switch buffer[entry].state
    case SB_PERMITTED, SB_BLOCKED, SB_COMMITTED:
      return true;
    case SB_WAITING:
      for index := 2 to 4 do
        if spc.stage[index].valid then
          if spc.stage[index].entry = entry & spc.stage[index].code = PERMIT then
            return true;
          end;
        end;
      end;
      if spc.result.valid then
        if spc.result.entry = entry & spc.result.code = PERMIT then
          return true;
        end;
      end;
      return false;
    else
      return false;
  end;
end;

procedure accept(op : Op; slot : Slot; shape : Shape; new_page : boolean);
var chosen : RequestId;
    found : boolean;
begin
  found := false;
  for id : RequestId do
    if !found & !request[id].live then
      chosen := id;
      found := true;
    end;
  end;
  assert found "request accepted with every id owed";
  assert spc.queued < QUEUE_DEPTH "request accepted into a full queue";

  alias entry : request[chosen] do
    entry.live := true;
    entry.op := op;
    entry.slot := slot;
    for index : Subpage do
      entry.vector[index] := shape = SUBPAGES | index = shape;
    end;
    entry.complete := false;
    entry.matched := false;
    undefine entry.drain_set;

    -- ghost: stores holding a permit read from the word this request replaces
    for held : Entry do
      entry.doomed[held] := false;
      if holds_permit(held) then
        if buffer[held].slot = slot then
          entry.doomed[held] :=
            (op = INVALIDATE & entry.vector[buffer[held].subpage])
            | (op = FILL & new_page);
        end;
      end;
    end;

    spc.queue[spc.queued].op := op;
    spc.queue[spc.queued].slot := slot;
    spc.queue[spc.queued].vector := entry.vector;
    spc.queue[spc.queued].id := chosen;
    spc.queue[spc.queued].waited := 0;
    spc.queued := spc.queued + 1;
  end;

  spc.order[spc.owed] := chosen;
  spc.owed := spc.owed + 1;
end;

-- CLOCK EDGE

-- One firing is one edge X. The parameters are the inputs presented in
-- cycle X-1, each coded as one number with 0 for none, so that no two
-- firings present the same inputs. pre is the state seen in cycle X-1.
ruleset lookup : 0..LOOKUPS; commits : 0..(1 << ENTRIES) - 1;
        drain : 0..ENTRIES; walker : 0..WALKER_REQUESTS do
  rule "edge"
    -- lookup of a new store, or replay of a blocked one
    (lookup > 0
     -> (buffer[lookup_entry(lookup)].state = SB_FREE
         | (buffer[lookup_entry(lookup)].state = SB_BLOCKED
            & buffer[lookup_entry(lookup)].slot = lookup_slot(lookup)
            & buffer[lookup_entry(lookup)].subpage = lookup_subpage(lookup))))

    -- commits from the result's cycle on
    & (forall entry : Entry do
         commits_entry(commits, entry) -> buffer[entry].state = SB_PERMITTED
       end)

    -- drains of stores committed in earlier cycles, or of squashed ones
    & (drain > 0
       -> (buffer[drain - 1].state != SB_FREE
           & buffer[drain - 1].state != SB_WAITING
           & !commits_entry(commits, drain - 1)
           & (lookup = 0 | lookup_entry(lookup) != drain - 1)))

    -- walker requests while ready, fills only into invalid slots, and a
    -- vector or mask of one sub-page or of all of them
    & (walker > 0
       -> (spc.ready
           & (walker_shape(walker) < SUBPAGES | SUBPAGES > 1)
           & (walker_op(walker) = FILL
              -> walker_slot[walker_slot_of(walker)] != W_MAPPED)
           & (walker_op(walker) = INVALIDATE
              -> walker_slot[walker_slot_of(walker)] != W_EMPTY)))
  ==>
  var pre : Spc;
      release : boolean;
      close : boolean;
      acked : Owed;
      matched : boolean;
      match_set : DrainSet;
      view : array [Entry] of ShadowEntry;
      id : RequestId;
  begin
    pre := spc;

    -- DECISIONS ON THE STATE BEFORE THE EDGE

    release := set_size(1 - pre.open_set) > 0
               & pre.drain_sets[1 - pre.open_set].since >= RELEASE_DELAY - 1
               & !pre.drain_sets[1 - pre.open_set].held;
    close := !release & set_size(1 - pre.open_set) = 0
             & set_size(pre.open_set) > 0;

    acked := 0;
    for position : Position do
      if position = acked & position < pre.owed then
        if request[pre.order[position]].complete then
          acked := acked + 1;
        end;
      end;
    end;

    -- STORE BUFFER IN CYCLE X-1

    if lookup > 0 then
      clear_doomed(lookup_entry(lookup));
      buffer[lookup_entry(lookup)].state := SB_WAITING;
      buffer[lookup_entry(lookup)].slot := lookup_slot(lookup);
      buffer[lookup_entry(lookup)].subpage := lookup_subpage(lookup);
    end;

    for entry : Entry do
      spc.commit[entry] := false;
      if buffer[entry].state = SB_PERMITTED then
        if commits_entry(commits, entry) then
          buffer[entry].state := SB_COMMITTED;
          spc.commit[entry] := true;
        end;
      end;
    end;

    -- no commit after the cycle of the store's flag
    for entry : Entry do
      if pre.replay_mask[entry] & buffer[entry].state = SB_PERMITTED then
        buffer[entry].state := SB_BLOCKED;
      end;
    end;

    if drain > 0 then
      clear_doomed(drain - 1);
      buffer[drain - 1].state := SB_FREE;
      undefine buffer[drain - 1].slot;
      undefine buffer[drain - 1].subpage;
      spc.drain.valid := true;
      spc.drain.entry := drain - 1;
    else
      spc.drain.valid := false;
      undefine spc.drain.entry;
    end;

    -- LOOKUP PIPE

    if lookup > 0 then
      spc.stage[1].valid := true;
      spc.stage[1].entry := lookup_entry(lookup);
      spc.stage[1].slot := lookup_slot(lookup);
      spc.stage[1].subpage := lookup_subpage(lookup);
      undefine spc.stage[1].code;
    else
      clear_lookup(spc.stage[1]);
    end;

    spc.stage[2] := pre.stage[1];
    if pre.stage[1].valid then
      spc.stage[2].code := read_code(pre, pre.stage[1]);
    end;
    spc.stage[3] := pre.stage[2];
    spc.stage[4] := pre.stage[3];
    spc.result := pre.stage[4];
    if spc.result.valid then
      undefine spc.result.slot;
      undefine spc.result.subpage;
    end;

    -- WRITE QUEUE

    clear_invalidate(spc.written[0]);
    spc.written[1] := pre.written[0];
    spc.written[2] := pre.written[1];

    if head_granted(pre) then
      alias head : pre.queue[0] do
        if head.op = FILL then
          spc.store[head.slot].valid := true;
          spc.store[head.slot].vector := head.vector;
          request[head.id].complete := true;
        else
          spc.store[head.slot].valid := false;
          for index : Subpage do
            spc.store[head.slot].vector[index] := false;
          end;
          spc.written[0].valid := true;
          spc.written[0].slot := head.slot;
          spc.written[0].mask := head.vector;
          spc.written[0].id := head.id;
        end;
      end;

      for position : QueuePosition do
        if position + 1 < pre.queued then
          spc.queue[position] := pre.queue[position + 1];
        else
          undefine spc.queue[position];
        end;
      end;
      spc.queued := pre.queued - 1;
    end;

    -- every entry still queued after X has waited one edge more
    for position : QueuePosition do
      if position < spc.queued then
        if spc.queue[position].waited < 4 then
          spc.queue[position].waited := spc.queue[position].waited + 1;
        end;
      end;
    end;

    -- COMMITS APPLIED AT X

    for entry : Entry do
      if pre.commit[entry] then
        assert pre.shadow[entry].state = SH_UNCOMMITTED
          "commit of an entry that is not uncommitted";
        spc.shadow[entry].state := SH_COMMITTED;
        for drain_set : DrainSet do
          if pre.shadow[entry].pending[drain_set] then
            spc.shadow[entry].member[drain_set] := true;
            spc.shadow[entry].pending[drain_set] := false;
          end;
        end;
      end;
    end;

    -- INVALIDATION MATCH AT W+3

    if MATCH_SEES_COMMIT then
      view := spc.shadow;
    else
      view := pre.shadow;
    end;

    matched := pre.written[2].valid;
    match_set := pre.open_set;
    for entry : Entry do
      spc.selected[entry] := false;
    end;

    if matched then
      alias written : pre.written[2] do
        for entry : Entry do
          if view[entry].state != SH_FREE then
            if view[entry].slot = written.slot & written.mask[view[entry].subpage] then
              if view[entry].state = SH_COMMITTED then
                spc.shadow[entry].member[match_set] := true;
              else
                spc.shadow[entry].pending[match_set] := true;
                spc.selected[entry] := true;
              end;
            end;
          end;
        end;
        request[written.id].matched := true;
        request[written.id].drain_set := match_set;
      end;
    end;
    spc.replay_mask := pre.selected;

    -- WINDOW COUNTERS

    for drain_set : DrainSet do
      if matched & drain_set = match_set then
        spc.drain_sets[drain_set].window := WINDOW;
      elsif pre.drain_sets[drain_set].window > 0 then
        spc.drain_sets[drain_set].window := pre.drain_sets[drain_set].window - 1;
        if pre.drain_sets[drain_set].window = 1 then
          for entry : Entry do
            spc.shadow[entry].pending[drain_set] := false;
          end;
        end;
      end;
    end;

    -- DRAIN AND ALLOCATION AT X

    if pre.drain.valid then
      free_shadow(spc.shadow[pre.drain.entry]);
    end;

    if pre.stage[4].valid then
      if pre.stage[4].code = PERMIT then
        alias allocated : spc.shadow[pre.stage[4].entry] do
          free_shadow(allocated);
          allocated.state := SH_UNCOMMITTED;
          allocated.slot := pre.stage[4].slot;
          allocated.subpage := pre.stage[4].subpage;
        end;
      end;
    end;

    -- DRAIN SETS

    if release then
      for id : RequestId do
        if in_set(id, 1 - pre.open_set) then
          request[id].complete := true;
        end;
      end;
    end;
    if release | close then
      spc.open_set := 1 - pre.open_set;
    end;

    for drain_set : DrainSet do
      alias next : spc.drain_sets[drain_set] do
        next.held := exists entry : Entry do
                       pre.shadow[entry].member[drain_set]
                     end;
        if matched & drain_set = match_set then
          next.since := 0;
        elsif release & drain_set = 1 - pre.open_set then
          undefine next.since;
        elsif !isundefined(pre.drain_sets[drain_set].since) then
          if pre.drain_sets[drain_set].since < RELEASE_DELAY - 1 then
            next.since := pre.drain_sets[drain_set].since + 1;
          end;
        end;
      end;
    end;

    -- ACKNOWLEDGMENT, SEEN BY THE WALKER IN CYCLE X

    spc.ack_count := acked;
    for position : Position do
      if position < acked then
        id := pre.order[position];

        for entry : Entry do
          if request[id].doomed[entry] then
            assert buffer[entry].state != SB_COMMITTED
              "acknowledged while a revoked store is committed and undrained";
            assert buffer[entry].state = SB_BLOCKED
              "acknowledged while a revoked store can still commit";
          end;
        end;

        if request[id].op = INVALIDATE & all_ones(request[id].vector)
           & walker_slot[request[id].slot] = W_REVOKED then
          walker_slot[request[id].slot] := W_EMPTY;
        end;

        free_request(id);
      end;
    end;

    for position : Position do
      if position + acked < pre.owed then
        spc.order[position] := pre.order[position + acked];
      else
        undefine spc.order[position];
      end;
    end;
    spc.owed := pre.owed - acked;

    -- WALKER REQUEST ACCEPTED AT X

    if walker > 0 then
      alias slot : walker_slot_of(walker); shape : walker_shape(walker) do
        if walker_op(walker) = FILL then
          accept(FILL, slot, shape, walker_slot[slot] = W_EMPTY);
          walker_slot[slot] := W_MAPPED;
        else
          accept(INVALIDATE, slot, shape, false);
          walker_slot[slot] := W_REVOKED;
        end;
      end;
    end;

    spc.ready := spc.queued < QUEUE_DEPTH & spc.owed < OWED_LIMIT;

    -- RESULT SEEN BY THE STORE BUFFER IN CYCLE X

    if spc.result.valid then
      alias held : buffer[spc.result.entry] do
        assert held.state = SB_WAITING "result for a store that is not waiting";
        if spc.result.code = PERMIT then
          held.state := SB_PERMITTED;
        else
          held.state := SB_FREE;
          undefine held.slot;
          undefine held.subpage;
        end;
      end;
    end;
  end;
end;

-- RESET

startstate
begin
  for index := 1 to 4 do
    clear_lookup(spc.stage[index]);
  end;
  clear_lookup(spc.result);

  undefine spc.queue;
  spc.queued := 0;
  for slot : Slot do
    spc.store[slot].valid := false;
    for index : Subpage do
      spc.store[slot].vector[index] := false;
    end;
  end;
  for index := 0 to 2 do
    clear_invalidate(spc.written[index]);
  end;

  for entry : Entry do
    free_shadow(spc.shadow[entry]);
    spc.commit[entry] := false;
    spc.selected[entry] := false;
    spc.replay_mask[entry] := false;
  end;
  spc.drain.valid := false;
  undefine spc.drain.entry;

  spc.open_set := 0;
  for drain_set : DrainSet do
    spc.drain_sets[drain_set].window := 0;
    undefine spc.drain_sets[drain_set].since;
    spc.drain_sets[drain_set].held := false;
  end;

  undefine spc.order;
  spc.owed := 0;
  spc.ack_count := 0;
  spc.ready := true;

  for id : RequestId do
    free_request(id);
  end;

  for entry : Entry do
    buffer[entry].state := SB_FREE;
    undefine buffer[entry].slot;
    undefine buffer[entry].subpage;
  end;

  for slot : Slot do
    walker_slot[slot] := W_EMPTY;
  end;
end;

-- PROPERTIES

invariant "member bits only on committed entries"
  forall entry : Entry do
    forall drain_set : DrainSet do
      spc.shadow[entry].member[drain_set]
      -> spc.shadow[entry].state = SH_COMMITTED
    end
  end;

invariant "pending bits only inside a window"
  forall entry : Entry do
    forall drain_set : DrainSet do
      spc.shadow[entry].pending[drain_set]
      -> spc.drain_sets[drain_set].window > 0
    end
  end;

invariant "owed count within its limit"
  spc.owed <= OWED_LIMIT;

liveness "every request can be acknowledged"
  !CHECK_LIVENESS | spc.owed = 0;
