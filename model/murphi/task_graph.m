-- Task graph, keys and the management network

const
  CLUSTERS : 2;
  TASKS : 3;
  NODES : 2;
  KEYS : 2;
  MAX_COUNT : 3;
  STEPS : 8;
  HANDOFF_DEPTH : 2;
  DECREMENT_DEPTH : 2;
  CREDITS : 2;
  ROUTER_DEPTH : 2;
  READY_DEPTH : 6;
  WAITERS : 5;

  -- A flit other than GRANT is sent only while another credit is left.
  RESERVE_GRANT_CREDIT : true;

  -- A core's request for another cluster waits for a credit in the forward
  -- registers (the directory's, then migration's), and the directory goes on
  -- taking other requests and flits meanwhile. Set false for the earlier
  -- network, in which a forward waits in the directory's result register.
  FORWARD_REGISTER : true;
  FORWARD_DEPTH : 2;

  -- A grant to another cluster is kept in the key's entry and sent from there,
  -- so the directory never waits for a credit.
  GRANT_IN_ENTRY : true;

  -- Set false to let a walk start pass older appends of its bank.
  ORDERED_HANDOFF : true;

  -- Explore the CROSSED workload alone.
  CROSSED_ONLY : false;

  -- A forwarded ACQUIRE or COMPLETE that fails at its home comes back to the
  -- requesting core as an ERROR flit. Set false for the earlier network, which
  -- dropped the error at the home.
  RETURN_ERRORS : true;

  -- Explore the REFUSED workload alone, in which the homes refuse requests.
  REFUSED_ONLY : false;
  REFUSALS : 2;
  ERROR_SLOTS : 2;

type
  Cluster : 0..CLUSTERS-1;
  TaskId : 0..TASKS-1;
  NodeId : 0..NODES-1;
  NodeRef : 0..NODES;
  KeyId : 0..KEYS-1;
  KeyRef : 0..KEYS;
  Count : 0..MAX_COUNT;
  StepIndex : 0..STEPS;

  Scenario : enum { GRAPH, CROSSED, REFUSED };

  Name : record
    cluster : Cluster;
    task : TaskId;
  end;

  TaskState : enum { FREE, WAITING, READY, DONE };

  TaskRecord : record
    state : TaskState;
    count : Count;
    saturated : boolean;
    head : NodeRef;
  end;

  NodeData : record
    written : boolean;
    successor : TaskId;
    next : NodeRef;
  end;

  HandoffKind : enum { APPEND, APPEND_WALK, WALK };

  Handoff : record
    kind : HandoffKind;
    node : NodeId;
    successor : TaskId;
    next : NodeRef;
  end;

  Decrement : record
    task : TaskId;
    key : KeyRef;
  end;

  Opcode : enum { SPAWN, ADD_SUCCESSORS, COMPLETE, ACQUIRE, RELEASE };

  Request : record
    valid : boolean;
    opcode : Opcode;
    name : Name;
    count : Count;
    key : KeyId;
    node : NodeId;
    successor : TaskId;
  end;

  FlitKind : enum { F_ACQUIRE, F_RELEASE, F_COMPLETE, F_GRANT, F_TASK, F_ERROR };

  -- An ERROR flit names the refused request's task, and its key for an ACQUIRE
  Flit : record
    kind : FlitKind;
    key : KeyId;
    name : Name;
    of_complete : boolean;
  end;

  Link : record
    count : 0..CREDITS;
    flit : array [0..CREDITS-1] of Flit;
  end;

  RouterBuffer : record
    count : 0..ROUTER_DEPTH;
    flit : array [0..ROUTER_DEPTH-1] of Flit;
  end;

  ListOperation : enum { LIST_IDLE, LIST_APPEND, LIST_POP };

  KeyEntry : record
    live : boolean;
    holder : Name;
    count : 0..WAITERS;
    waiter : array [0..WAITERS-1] of Name;
    operation : ListOperation;
    pending : Name;
    owed : boolean;
  end;

  -- Directory result register, holding a grant, or a forwarded request in the
  -- earlier network
  DirectoryOutput : record
    valid : boolean;
    grant : boolean;
    key : KeyId;
    flit : Flit;
  end;

  ForwardQueue : record
    count : 0..FORWARD_DEPTH;
    flit : array [0..FORWARD_DEPTH-1] of Flit;
  end;

  ReadyEntry : record
    name : Name;
    migrated : boolean;
  end;

  ReadyQueue : record
    count : 0..READY_DEPTH;
    entry : array [0..READY_DEPTH-1] of ReadyEntry;
  end;

  HandoffQueue : record
    count : 0..HANDOFF_DEPTH;
    entry : array [0..HANDOFF_DEPTH-1] of Handoff;
  end;

  DecrementQueue : record
    count : 0..DECREMENT_DEPTH;
    entry : array [0..DECREMENT_DEPTH-1] of Decrement;
  end;

  KeyUser : record
    busy : boolean;
    name : Name;
  end;

  Arrivals : record
    count : 0..WAITERS;
    name : array [0..WAITERS-1] of Name;
  end;

  -- The home's registers for returned errors
  ErrorStore : record
    count : 0..ERROR_SLOTS;
    flit : array [0..ERROR_SLOTS-1] of Flit;
  end;

var
  scenario : Scenario;

  task : array [Cluster] of array [TaskId] of TaskRecord;
  node : array [Cluster] of array [NodeId] of NodeData;
  node_free : array [Cluster] of array [NodeId] of boolean;
  handoff : array [Cluster] of HandoffQueue;
  walk : array [Cluster] of NodeRef;
  decrement : array [Cluster] of DecrementQueue;
  ready : array [Cluster] of ReadyQueue;
  entry : array [KeyId] of KeyEntry;
  directory_output : array [Cluster] of DirectoryOutput;
  forward : array [Cluster] of ForwardQueue;
  link : array [Cluster] of Link;
  router : array [Cluster] of RouterBuffer;

  -- Core 0 of each cluster spawns and links, core 1 runs dispatched tasks.
  spawner_step : array [Cluster] of StepIndex;
  spawner : array [Cluster] of Request;
  runner_busy : array [Cluster] of boolean;
  runner_task : array [Cluster] of Name;
  runner : array [Cluster] of Request;

  -- Returned errors waiting at the home, a refused ACQUIRE that the spawner
  -- sends again, and a COMPLETE whose error the spawner still expects
  returned : array [Cluster] of ErrorStore;
  retry : array [Cluster] of Request;
  spawner_retrying : array [Cluster] of boolean;
  complete_refusal_due : array [Cluster] of boolean;
  refusals_left : 0..REFUSALS;

  -- checker state
  granted : array [Cluster] of array [TaskId] of boolean;
  key_user : array [KeyId] of KeyUser;
  arrival : array [KeyId] of Arrivals;

-- Workload

function name_of(c : Cluster; t : TaskId) : Name;
var
  n : Name;
begin
  n.cluster := c;
  n.task := t;
  return n;
end;

function home(k : KeyId) : Cluster;
begin
  return k % CLUSTERS;
end;

function other(c : Cluster) : Cluster;
begin
  return CLUSTERS - 1 - c;
end;

function in_use(c : Cluster; t : TaskId) : boolean;
begin
  if scenario = REFUSED then
    return t = 0;
  end;
  return scenario = CROSSED | c = 0 & t < 3 | t < 2;
end;

-- In GRAPH, task 0 of cluster 0 precedes tasks 1 and 2, and task 1 precedes
-- task 2. In CROSSED, every task waits for the other cluster's key.
-- In REFUSED, task 0 of each cluster waits for the other cluster's key.
function key_of(n : Name) : KeyRef;
begin
  if scenario = REFUSED then
    return other(n.cluster);
  end;
  if scenario = CROSSED then
    return other(n.cluster) + CLUSTERS * (n.task % (KEYS / CLUSTERS));
  end;
  if n.cluster = 0 then
    switch n.task
    case 0: return KEYS;
    case 1: return 0;
    else    return 1;
    end;
  end;
  if n.task = 0 then
    return 0;
  end;
  return 1;
end;

function is_predecessor(c : Cluster; p : TaskId; t : TaskId) : boolean;
begin
  return scenario = GRAPH & c = 0 & p < t;
end;

function script_length(c : Cluster) : StepIndex;
begin
  if scenario = CROSSED then
    return 2 * TASKS;
  end;
  if scenario = REFUSED then
    return 2 + c;
  end;
  if c = 0 then
    return 8;
  end;
  return 4;
end;

-- Spawner requests in order. A task is named as a successor or waiter only
-- after its SPAWN has been answered.
function step(c : Cluster; i : StepIndex) : Request;
var
  r : Request;
begin
  undefine r;
  r.valid := true;
  r.name.cluster := c;
  if scenario = REFUSED then
    r.name.task := 0;
    switch i
    case 0: r.opcode := SPAWN; r.count := 1;
    case 1: r.opcode := ACQUIRE; r.key := other(c);
    else
      -- A COMPLETE of a task of the other cluster that was never spawned
      r.opcode := COMPLETE;
      r.name.cluster := other(c);
      r.name.task := 1;
    end;
    return r;
  end;
  if scenario = CROSSED then
    r.name.task := i / 2;
    if i % 2 = 0 then
      r.opcode := SPAWN;
      r.count := 1;
    else
      r.opcode := ACQUIRE;
      r.key := other(c) + CLUSTERS * (r.name.task % (KEYS / CLUSTERS));
    end;
    return r;
  end;
  if c = 0 then
    switch i
    case 0: r.opcode := SPAWN; r.name.task := 0; r.count := 0;
    case 1: r.opcode := SPAWN; r.name.task := 1; r.count := 2;
    case 2: r.opcode := ACQUIRE; r.name.task := 1; r.key := 0;
    case 3: r.opcode := ADD_SUCCESSORS; r.name.task := 0; r.successor := 1;
    case 4: r.opcode := SPAWN; r.name.task := 2; r.count := 3;
    case 5: r.opcode := ACQUIRE; r.name.task := 2; r.key := 1;
    case 6: r.opcode := ADD_SUCCESSORS; r.name.task := 0; r.successor := 2;
    else    r.opcode := ADD_SUCCESSORS; r.name.task := 1; r.successor := 2;
    end;
    return r;
  end;
  switch i
  case 0: r.opcode := SPAWN; r.name.task := 0; r.count := 1;
  case 1: r.opcode := ACQUIRE; r.name.task := 0; r.key := 0;
  case 2: r.opcode := SPAWN; r.name.task := 1; r.count := 1;
  else    r.opcode := ACQUIRE; r.name.task := 1; r.key := 1;
  end;
  return r;
end;

function step_opcode(c : Cluster; i : StepIndex) : Opcode;
var
  r : Request;
begin
  r := step(c, i);
  return r.opcode;
end;

-- Network

-- A sender's credits are the slots of the router buffer toward the destination.
function can_send(destination : Cluster; kind : FlitKind) : boolean;
begin
  if RESERVE_GRANT_CREDIT & kind != F_GRANT & kind != F_ERROR then
    return router[destination].count < ROUTER_DEPTH - 1;
  end;
  return router[destination].count < ROUTER_DEPTH;
end;

procedure send(destination : Cluster; f : Flit);
begin
  assert router[destination].count < ROUTER_DEPTH "flit sent without a credit";
  router[destination].flit[router[destination].count] := f;
  router[destination].count := router[destination].count + 1;
end;

procedure take_flit(c : Cluster; i : 0..CREDITS-1);
begin
  for j : 0..CREDITS-2 do
    if j >= i & j + 1 < link[c].count then
      link[c].flit[j] := link[c].flit[j + 1];
    end;
  end;
  link[c].count := link[c].count - 1;
  undefine link[c].flit[link[c].count];
end;

-- Received flits go to four requesters, each kept in order.
function flit_class(kind : FlitKind) : 0..3;
begin
  switch kind
  case F_GRANT, F_COMPLETE: return 0;
  case F_ACQUIRE, F_RELEASE: return 1;
  case F_ERROR: return 3;
  else return 2;
  end;
end;

-- Keep an error for the requesting cluster. Receiving never waits for it.
procedure return_error(c : Cluster; n : Name; k : KeyId; of_complete : boolean);
var
  f : Flit;
begin
  if !RETURN_ERRORS then
    return;
  end;
  assert returned[c].count < ERROR_SLOTS "returned error lost";
  undefine f;
  f.kind := F_ERROR;
  f.name := n;
  f.of_complete := of_complete;
  if !of_complete then
    f.key := k;
  end;
  returned[c].flit[returned[c].count] := f;
  returned[c].count := returned[c].count + 1;
end;

-- Queues

procedure push_ready(c : Cluster; n : Name; migrated : boolean);
begin
  assert ready[c].count < READY_DEPTH "ready queue overflow";
  ready[c].entry[ready[c].count].name := n;
  ready[c].entry[ready[c].count].migrated := migrated;
  ready[c].count := ready[c].count + 1;
end;

procedure pop_ready(c : Cluster);
begin
  for j : 0..READY_DEPTH-2 do
    if j + 1 < ready[c].count then
      ready[c].entry[j] := ready[c].entry[j + 1];
    end;
  end;
  ready[c].count := ready[c].count - 1;
  undefine ready[c].entry[ready[c].count];
end;

procedure push_handoff(c : Cluster; kind : HandoffKind; n : NodeId; s : TaskId; next : NodeRef);
var
  h : Handoff;
begin
  assert handoff[c].count < HANDOFF_DEPTH "hand-off queue overflow";
  undefine h;
  h.kind := kind;
  h.node := n;
  if kind != WALK then
    h.successor := s;
    h.next := next;
  end;
  handoff[c].entry[handoff[c].count] := h;
  handoff[c].count := handoff[c].count + 1;
end;

procedure push_decrement(c : Cluster; t : TaskId; k : KeyRef);
begin
  assert decrement[c].count < DECREMENT_DEPTH "decrement queue overflow";
  decrement[c].entry[decrement[c].count].task := t;
  decrement[c].entry[decrement[c].count].key := k;
  decrement[c].count := decrement[c].count + 1;
end;

procedure pop_decrement(c : Cluster);
begin
  for j : 0..DECREMENT_DEPTH-2 do
    if j + 1 < decrement[c].count then
      decrement[c].entry[j] := decrement[c].entry[j + 1];
    end;
  end;
  decrement[c].count := decrement[c].count - 1;
  undefine decrement[c].entry[decrement[c].count];
end;

-- Counter bank operations

procedure make_ready(c : Cluster; t : TaskId);
var
  k : KeyRef;
begin
  for p : TaskId do
    if is_predecessor(c, p, t) then
      assert task[c][p].state = DONE "task ready before a predecessor completed";
    end;
  end;
  k := key_of(name_of(c, t));
  if k != KEYS then
    assert granted[c][t] "task ready before its key was granted";
  end;
  task[c][t].state := READY;
  push_ready(c, name_of(c, t), false);
end;

procedure spawn_task(c : Cluster; t : TaskId; count : Count);
begin
  if task[c][t].state != FREE & task[c][t].state != DONE then
    error "SPAWN of a waiting or ready task";
  end;
  task[c][t].count := count;
  task[c][t].saturated := false;
  task[c][t].head := NODES;
  if count = 0 then
    make_ready(c, t);
  else
    task[c][t].state := WAITING;
  end;
end;

procedure link_successors(c : Cluster; p : TaskId; n : NodeId; s : TaskId);
begin
  switch task[c][p].state
  case WAITING, READY:
    push_handoff(c, APPEND, n, s, task[c][p].head);
    task[c][p].head := n;
  case DONE:
    cover "ADD_SUCCESSORS to a done predecessor" true;
    push_handoff(c, APPEND_WALK, n, s, NODES);
  else
    error "ADD_SUCCESSORS to a free task";
  end;
end;

procedure complete_task(c : Cluster; t : TaskId);
begin
  if task[c][t].state != READY then
    error "COMPLETE of a task that is not ready";
  end;
  if task[c][t].head != NODES then
    cover "walk start queued behind an append" handoff[c].count > 0;
    push_handoff(c, WALK, task[c][t].head, 0, NODES);
  end;
  task[c][t].state := DONE;
  task[c][t].head := NODES;
end;

procedure decrement_task(c : Cluster; t : TaskId; k : KeyRef);
begin
  if k != KEYS then
    assert !granted[c][t] "key granted twice to one task";
    assert !key_user[k].busy "two tasks hold one key";
    granted[c][t] := true;
    key_user[k].busy := true;
    key_user[k].name := name_of(c, t);
  end;
  if task[c][t].state = WAITING & task[c][t].saturated then
    return;
  end;
  if task[c][t].state != WAITING | task[c][t].count = 0 then
    error "DECREMENT of a task that is not waiting";
  end;
  task[c][t].count := task[c][t].count - 1;
  if task[c][t].count = 0 then
    make_ready(c, t);
  end;
end;

-- Key directory

procedure grant_key(c : Cluster; k : KeyId; n : Name);
begin
  assert arrival[k].count > 0 & arrival[k].name[0] = n "waiter granted out of order";
  for j : 0..WAITERS-2 do
    if j + 1 < arrival[k].count then
      arrival[k].name[j] := arrival[k].name[j + 1];
    end;
  end;
  arrival[k].count := arrival[k].count - 1;
  undefine arrival[k].name[arrival[k].count];
  entry[k].holder := n;
  if GRANT_IN_ENTRY & n.cluster != c then
    entry[k].owed := true;
    return;
  end;
  undefine directory_output[c];
  directory_output[c].valid := true;
  directory_output[c].grant := true;
  directory_output[c].key := k;
  directory_output[c].flit.kind := F_GRANT;
  directory_output[c].flit.key := k;
  directory_output[c].flit.name := n;
end;

function directory_free(c : Cluster; k : KeyId) : boolean;
begin
  return !directory_output[c].valid & entry[k].operation = LIST_IDLE;
end;

procedure acquire_key(c : Cluster; k : KeyId; n : Name);
begin
  assert home(k) = c "ACQUIRE reached a cluster that is not the key's home";
  assert arrival[k].count < WAITERS "arrival list overflow";
  arrival[k].name[arrival[k].count] := n;
  arrival[k].count := arrival[k].count + 1;
  if !entry[k].live then
    entry[k].live := true;
    entry[k].count := 0;
    grant_key(c, k, n);
  else
    cover "ACQUIRE of a held key queues a waiter" true;
    cover "task of another cluster queued as a waiter" n.cluster != c;
    entry[k].operation := LIST_APPEND;
    entry[k].pending := n;
  end;
end;

procedure release_key(c : Cluster; k : KeyId);
begin
  assert home(k) = c "RELEASE reached a cluster that is not the key's home";
  if !entry[k].live then
    error "RELEASE of a key that has no entry";
  end;
  if entry[k].count > 0 then
    entry[k].operation := LIST_POP;
  else
    assert !entry[k].owed "RELEASE of a key whose grant was never sent";
    undefine entry[k];
    entry[k].live := false;
    entry[k].count := 0;
    entry[k].operation := LIST_IDLE;
    entry[k].owed := false;
  end;
end;

procedure push_forward(c : Cluster; f : Flit);
begin
  assert forward[c].count < FORWARD_DEPTH "forward register overflow";
  forward[c].flit[forward[c].count] := f;
  forward[c].count := forward[c].count + 1;
end;

procedure forward_request(c : Cluster; r : Request);
var
  f : Flit;
begin
  undefine f;
  f.key := r.key;
  if r.opcode = ACQUIRE then
    f.kind := F_ACQUIRE;
    f.name := r.name;
  else
    f.kind := F_RELEASE;
  end;
  if FORWARD_REGISTER then
    push_forward(c, f);
  else
    undefine directory_output[c];
    directory_output[c].valid := true;
    directory_output[c].grant := false;
    directory_output[c].flit := f;
  end;
end;

-- Take a core's key request at home or forward it
function directory_can_take(c : Cluster; r : Request) : boolean;
begin
  if home(r.key) = c then
    return directory_free(c, r.key);
  end;
  if FORWARD_REGISTER then
    return forward[c].count < FORWARD_DEPTH;
  end;
  return !directory_output[c].valid;
end;

-- Take a core's COMPLETE of a task of another cluster
function complete_can_leave(c : Cluster) : boolean;
begin
  if FORWARD_REGISTER then
    return forward[c].count < FORWARD_DEPTH;
  end;
  return can_send(other(c), F_COMPLETE);
end;

procedure forward_complete(c : Cluster; n : Name);
var
  f : Flit;
begin
  undefine f;
  f.kind := F_COMPLETE;
  f.name := n;
  if FORWARD_REGISTER then
    push_forward(c, f);
  else
    send(other(c), f);
  end;
end;

procedure directory_take(c : Cluster; r : Request);
begin
  cover "home request taken while a forward waits for a credit"
    home(r.key) = c & forward[c].count > 0;
  if home(r.key) != c then
    forward_request(c, r);
  elsif r.opcode = ACQUIRE then
    acquire_key(c, r.key, r.name);
  else
    release_key(c, r.key);
  end;
end;

function finished() : boolean;
begin
  return forall c : Cluster do
           spawner_step[c] = script_length(c) & !spawner[c].valid
           & !runner_busy[c] & handoff[c].count = 0 & walk[c] = NODES
           & decrement[c].count = 0 & ready[c].count = 0
           & link[c].count = 0 & router[c].count = 0 & !directory_output[c].valid
           & forward[c].count = 0
           & returned[c].count = 0 & !retry[c].valid & !complete_refusal_due[c]
           & forall t : TaskId do
               !in_use(c, t) | task[c][t].state = DONE
             end
           & forall n : NodeId do
               node_free[c][n]
             end
         end
       & forall k : KeyId do
           !entry[k].live & !entry[k].owed & !key_user[k].busy & arrival[k].count = 0
         end;
end;

ruleset s : Scenario do
  startstate
  begin
    scenario := s;
    if CROSSED_ONLY then
      scenario := CROSSED;
    end;
    if REFUSED_ONLY then
      scenario := REFUSED;
    end;
    if scenario = REFUSED then
      refusals_left := REFUSALS;
    else
      refusals_left := 0;
    end;
    for c : Cluster do
      for t : TaskId do
        task[c][t].state := FREE;
        task[c][t].count := 0;
        task[c][t].saturated := false;
        task[c][t].head := NODES;
        granted[c][t] := false;
      end;
      for n : NodeId do
        undefine node[c][n];
        node[c][n].written := false;
        node_free[c][n] := true;
      end;
      undefine handoff[c];
      handoff[c].count := 0;
      walk[c] := NODES;
      undefine decrement[c];
      decrement[c].count := 0;
      undefine ready[c];
      ready[c].count := 0;
      undefine directory_output[c];
      directory_output[c].valid := false;
      undefine forward[c];
      forward[c].count := 0;
      undefine link[c];
      link[c].count := 0;
      undefine router[c];
      router[c].count := 0;
      spawner_step[c] := 0;
      undefine spawner[c];
      spawner[c].valid := false;
      runner_busy[c] := false;
      undefine runner_task[c];
      undefine runner[c];
      runner[c].valid := false;
      undefine returned[c];
      returned[c].count := 0;
      undefine retry[c];
      retry[c].valid := false;
      spawner_retrying[c] := false;
      complete_refusal_due[c] := false;
    end;
    for k : KeyId do
      undefine entry[k];
      entry[k].live := false;
      entry[k].count := 0;
      entry[k].operation := LIST_IDLE;
      entry[k].owed := false;
      undefine key_user[k];
      key_user[k].busy := false;
      undefine arrival[k];
      arrival[k].count := 0;
    end;
  end;
end;

ruleset c : Cluster do

  -- Cores

  rule "spawner issues its next request"
    !spawner[c].valid & spawner_step[c] < script_length(c)
    & (step_opcode(c, spawner_step[c]) != ADD_SUCCESSORS
       | exists n : NodeId do node_free[c][n] end)
  ==>
  var
    r : Request;
    taken : boolean;
  begin
    r := step(c, spawner_step[c]);
    if r.opcode = ADD_SUCCESSORS then
      taken := false;
      for n : NodeId do
        if !taken & node_free[c][n] then
          node_free[c][n] := false;
          r.node := n;
          taken := true;
        end;
      end;
    end;
    spawner[c] := r;
  end;

  rule "dispatch to the runner core"
    !runner_busy[c] & ready[c].count > 0
  ==>
  var
    n : Name;
    k : KeyRef;
  begin
    n := ready[c].entry[0].name;
    pop_ready(c);
    assert task[n.cluster][n.task].state = READY "dispatched task is not ready at home";
    runner_busy[c] := true;
    runner_task[c] := n;
    undefine runner[c];
    runner[c].valid := true;
    k := key_of(n);
    if k != KEYS then
      assert key_user[k].busy & key_user[k].name = n "task runs without its key";
      undefine key_user[k];
      key_user[k].busy := false;
      runner[c].opcode := RELEASE;
      runner[c].key := k;
    else
      runner[c].opcode := COMPLETE;
      runner[c].name := n;
    end;
  end;

  -- Counter bank

  rule "bank takes SPAWN or ADD_SUCCESSORS"
    spawner[c].valid
    & (spawner[c].opcode = SPAWN
       | spawner[c].opcode = ADD_SUCCESSORS & handoff[c].count < HANDOFF_DEPTH)
  ==>
  begin
    if spawner[c].opcode = SPAWN then
      spawn_task(c, spawner[c].name.task, spawner[c].count);
    else
      link_successors(c, spawner[c].name.task, spawner[c].node, spawner[c].successor);
    end;
    undefine spawner[c];
    spawner[c].valid := false;
    spawner_step[c] := spawner_step[c] + 1;
  end;

  rule "bank takes a local COMPLETE"
    runner[c].valid & runner[c].opcode = COMPLETE & runner[c].name.cluster = c
    & handoff[c].count < HANDOFF_DEPTH
  ==>
  begin
    complete_task(c, runner[c].name.task);
    undefine runner[c];
    runner[c].valid := false;
    runner_busy[c] := false;
    undefine runner_task[c];
  end;

  rule "bank takes a walker decrement"
    decrement[c].count > 0
  ==>
  begin
    decrement_task(c, decrement[c].entry[0].task, decrement[c].entry[0].key);
    pop_decrement(c);
  end;

  -- Key directory

  rule "directory takes the spawner's ACQUIRE"
    spawner[c].valid & spawner[c].opcode = ACQUIRE
    & directory_can_take(c, spawner[c])
  ==>
  begin
    directory_take(c, spawner[c]);
    undefine spawner[c];
    spawner[c].valid := false;
    if spawner_retrying[c] then
      spawner_retrying[c] := false;
    else
      spawner_step[c] := spawner_step[c] + 1;
    end;
  end;

  rule "spawner sends a refused ACQUIRE again"
    retry[c].valid & !spawner[c].valid
  ==>
  begin
    spawner[c] := retry[c];
    spawner_retrying[c] := true;
    undefine retry[c];
    retry[c].valid := false;
  end;

  rule "directory forwards the spawner's COMPLETE"
    spawner[c].valid & spawner[c].opcode = COMPLETE & spawner[c].name.cluster != c
    & complete_can_leave(c)
  ==>
  begin
    forward_complete(c, spawner[c].name);
    complete_refusal_due[c] := true;
    undefine spawner[c];
    spawner[c].valid := false;
    spawner_step[c] := spawner_step[c] + 1;
  end;

  rule "directory takes the runner's RELEASE"
    runner[c].valid & runner[c].opcode = RELEASE
    & directory_can_take(c, runner[c])
  ==>
  var
    n : Name;
  begin
    directory_take(c, runner[c]);
    n := runner_task[c];
    undefine runner[c];
    runner[c].valid := true;
    runner[c].opcode := COMPLETE;
    runner[c].name := n;
  end;

  rule "directory result leaves"
    directory_output[c].valid
    & (directory_output[c].grant & directory_output[c].flit.name.cluster = c
         & decrement[c].count < DECREMENT_DEPTH
       | (!directory_output[c].grant | directory_output[c].flit.name.cluster != c)
         & can_send(other(c), directory_output[c].flit.kind))
  ==>
  begin
    if directory_output[c].grant & directory_output[c].flit.name.cluster = c then
      push_decrement(c, directory_output[c].flit.name.task, directory_output[c].key);
    else
      send(other(c), directory_output[c].flit);
    end;
    undefine directory_output[c];
    directory_output[c].valid := false;
  end;

  -- Migration and forwarding

  rule "directory forwards the runner's COMPLETE"
    runner[c].valid & runner[c].opcode = COMPLETE & runner[c].name.cluster != c
    & complete_can_leave(c)
  ==>
  begin
    forward_complete(c, runner[c].name);
    undefine runner[c];
    runner[c].valid := false;
    runner_busy[c] := false;
    undefine runner_task[c];
  end;

  rule "migration sends a forward"
    forward[c].count > 0 & can_send(other(c), forward[c].flit[0].kind)
  ==>
  begin
    send(other(c), forward[c].flit[0]);
    for j : 0..FORWARD_DEPTH-1 do
      if j + 1 < forward[c].count then
        forward[c].flit[j] := forward[c].flit[j + 1];
      end;
    end;
    forward[c].count := forward[c].count - 1;
    undefine forward[c].flit[forward[c].count];
  end;

  -- Move the oldest ready task when the neighbour's queue is shorter.
  rule "migration sends a ready task"
    ready[c].count > ready[other(c)].count & !ready[c].entry[0].migrated
    & can_send(other(c), F_TASK)
  ==>
  var
    f : Flit;
  begin
    undefine f;
    f.kind := F_TASK;
    f.name := ready[c].entry[0].name;
    send(other(c), f);
    pop_ready(c);
  end;

  -- Walker

  ruleset i : 0..HANDOFF_DEPTH-1 do
    rule "walker takes a hand-off"
      walk[c] = NODES & i < handoff[c].count
      & (i = 0 | !ORDERED_HANDOFF & handoff[c].entry[i].kind = WALK)
    ==>
    var
      h : Handoff;
    begin
      h := handoff[c].entry[i];
      for j : 0..HANDOFF_DEPTH-2 do
        if j >= i & j + 1 < handoff[c].count then
          handoff[c].entry[j] := handoff[c].entry[j + 1];
        end;
      end;
      handoff[c].count := handoff[c].count - 1;
      undefine handoff[c].entry[handoff[c].count];
      if h.kind != WALK then
        node[c][h.node].written := true;
        node[c][h.node].successor := h.successor;
        node[c][h.node].next := h.next;
      end;
      if h.kind != APPEND then
        walk[c] := h.node;
      end;
    end;
  end;

  rule "walker walks one node"
    walk[c] != NODES & decrement[c].count < DECREMENT_DEPTH
  ==>
  var
    n : NodeId;
  begin
    n := walk[c];
    assert node[c][n].written "walk reads a node before its append is written";
    cover "walk follows a next pointer" node[c][n].next != NODES;
    push_decrement(c, node[c][n].successor, KEYS);
    walk[c] := node[c][n].next;
    undefine node[c][n];
    node[c][n].written := false;
    node_free[c][n] := true;
  end;

  ruleset k : KeyId do
    rule "walker performs a waiter list operation"
      home(k) = c & entry[k].operation != LIST_IDLE
      & (entry[k].operation = LIST_APPEND | !directory_output[c].valid)
    ==>
    var
      n : Name;
    begin
      if entry[k].operation = LIST_APPEND then
        entry[k].waiter[entry[k].count] := entry[k].pending;
        entry[k].count := entry[k].count + 1;
      else
        n := entry[k].waiter[0];
        for j : 0..WAITERS-2 do
          if j + 1 < entry[k].count then
            entry[k].waiter[j] := entry[k].waiter[j + 1];
          end;
        end;
        entry[k].count := entry[k].count - 1;
        undefine entry[k].waiter[entry[k].count];
        cover "RELEASE passes the key to a waiter of another cluster" n.cluster != c;
        cover "RELEASE passes the key to a local waiter" n.cluster = c;
        grant_key(c, k, n);
      end;
      entry[k].operation := LIST_IDLE;
      undefine entry[k].pending;
    end;
  end;

  ruleset k : KeyId do
    rule "directory sends a grant kept in the entry"
      home(k) = c & entry[k].owed & can_send(other(c), F_GRANT)
    ==>
    var
      f : Flit;
    begin
      undefine f;
      f.kind := F_GRANT;
      f.key := k;
      f.name := entry[k].holder;
      send(other(c), f);
      entry[k].owed := false;
    end;
  end;

  -- Router

  rule "router passes a flit on"
    router[c].count > 0 & link[c].count < CREDITS
  ==>
  begin
    link[c].flit[link[c].count] := router[c].flit[0];
    link[c].count := link[c].count + 1;
    for j : 0..ROUTER_DEPTH-2 do
      if j + 1 < router[c].count then
        router[c].flit[j] := router[c].flit[j + 1];
      end;
    end;
    router[c].count := router[c].count - 1;
    undefine router[c].flit[router[c].count];
  end;

  -- Received flits, taken in order as the receive buffer does

  rule "network requester takes a GRANT or COMPLETE"
    link[c].count > 0 & flit_class(link[c].flit[0].kind) = 0
    & (link[c].flit[0].kind = F_GRANT | handoff[c].count < HANDOFF_DEPTH)
  ==>
  var
    f : Flit;
  begin
    f := link[c].flit[0];
    assert f.name.cluster = c "flit names a task of another cluster";
    take_flit(c, 0);
    if f.kind = F_GRANT then
      cover "GRANT flit received" true;
      decrement_task(c, f.name.task, f.key);
    elsif scenario = REFUSED & task[c][f.name.task].state != READY then
      cover "COMPLETE from another cluster refused at home" true;
      return_error(c, f.name, 0, true);
    else
      cover "COMPLETE of a migrated task received at home" true;
      complete_task(c, f.name.task);
    end;
  end;

  rule "home refuses an ACQUIRE from another cluster"
    link[c].count > 0 & link[c].flit[0].kind = F_ACQUIRE & link[c].flit[0].name.cluster != c
    & refusals_left > 0 & directory_free(c, link[c].flit[0].key)
  ==>
  var
    f : Flit;
  begin
    f := link[c].flit[0];
    take_flit(c, 0);
    refusals_left := refusals_left - 1;
    cover "ACQUIRE from another cluster refused at home" true;
    return_error(c, f.name, f.key, false);
  end;

  rule "migration sends a returned error"
    returned[c].count > 0 & can_send(other(c), F_ERROR)
  ==>
  begin
    send(other(c), returned[c].flit[0]);
    for j : 0..ERROR_SLOTS-2 do
      if j + 1 < returned[c].count then
        returned[c].flit[j] := returned[c].flit[j + 1];
      end;
    end;
    returned[c].count := returned[c].count - 1;
    undefine returned[c].flit[returned[c].count];
  end;

  -- The requesting core expects every error it is given
  rule "requesting core takes a returned error"
    link[c].count > 0 & flit_class(link[c].flit[0].kind) = 3 & !retry[c].valid
  ==>
  var
    f : Flit;
  begin
    f := link[c].flit[0];
    take_flit(c, 0);
    if f.of_complete then
      assert complete_refusal_due[c] "returned COMPLETE error that no core expects";
      complete_refusal_due[c] := false;
    else
      assert f.name.cluster = c & task[c][f.name.task].state = WAITING & !granted[c][f.name.task]
        "returned ACQUIRE error for a task that does not wait for its key";
      cover "returned ACQUIRE error waits behind other flits" link[c].count > 0;
      undefine retry[c];
      retry[c].valid := true;
      retry[c].opcode := ACQUIRE;
      retry[c].name := f.name;
      retry[c].key := f.key;
    end;
  end;

  rule "migration requester takes an ACQUIRE or RELEASE"
    link[c].count > 0 & flit_class(link[c].flit[0].kind) = 1
    & directory_free(c, link[c].flit[0].key)
  ==>
  var
    f : Flit;
  begin
    f := link[c].flit[0];
    take_flit(c, 0);
    cover "flit taken while a forward waits for a credit" forward[c].count > 0;
    if f.kind = F_ACQUIRE then
      acquire_key(c, f.key, f.name);
    else
      cover "RELEASE received at the key's home" true;
      release_key(c, f.key);
    end;
  end;

  rule "ready queues take a migrated task"
    link[c].count > 0 & flit_class(link[c].flit[0].kind) = 2
  ==>
  var
    f : Flit;
  begin
    f := link[c].flit[0];
    take_flit(c, 0);
    push_ready(c, f.name, true);
  end;
end;

cover "ADD_SUCCESSORS waits for a free node"
  exists c : Cluster do
    !spawner[c].valid & spawner_step[c] < script_length(c)
    & step_opcode(c, spawner_step[c]) = ADD_SUCCESSORS
    & forall n : NodeId do !node_free[c][n] end
  end;

cover "request held while a waiter list operation is in the walker"
  exists k : KeyId do
    entry[k].operation != LIST_IDLE
    & exists i : 0..CREDITS-1 do
        i < link[home(k)].count & flit_class(link[home(k)].flit[i].kind) = 1
        & link[home(k)].flit[i].key = k
      end
  end;

cover "forward held while the forward registers are full"
  exists c : Cluster do
    forward[c].count = FORWARD_DEPTH
    & spawner[c].valid & spawner[c].opcode = ACQUIRE & home(spawner[c].key) != c
  end;

cover "receive buffers full"
  exists c : Cluster do link[c].count = CREDITS end;

rule "all work finished"
  finished()
==>
begin
end;

liveness "every task completes and every key is freed"
  finished();
