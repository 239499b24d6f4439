-- One bank's pipeline, cycle by cycle
--
-- Every rule firing is one rising edge of core_clk. The bank has its queue,
-- link-update buffer, pool credits, issue, read-data register, merge stage
-- with the three-result bypass and write-back as the specification states.
-- Upstream is one transport register with the queue's credits, and the pool
-- answers requests in order after any delay. Data is reduced to freshness: a
-- copy of a bucket is fresh while no newer merge of that bucket exists. Two
-- buckets stand for the 512, and the table clear takes one cycle a bucket.
-- Report credits are left out, because a report stall holds the queue as a
-- pool-credit stall does, and so are the pool's own pipeline, ingress
-- latency and the report contents. A liveness check of the drain was too
-- slow and is left out; the deadlock check finds only states whose every
-- edge leads back to themselves.

const
  BUCKET_COUNT: 2;
  QUEUE_DEPTH: 2;
  POOL_CREDITS: 4;
  UPDATE_DEPTH: 4;
  HISTORY: 3;

type
  bucket_t: 0..BUCKET_COUNT - 1;
  kind_t: enum { MERGE, CHAIN, UPDATE };
  action_t: enum { WAIT, DONE, ALLOCATE };
  mode_t: enum { LANES_OPEN, FLUSH_REQUESTED, DRAINING, CLEARING };
  queue_fill_t: 0..QUEUE_DEPTH;
  pool_credit_t: 0..POOL_CREDITS;
  update_fill_t: 0..UPDATE_DEPTH;
  history_t: 0..HISTORY - 1;

  value_r: record
    defined: boolean;
    data_fresh: boolean;
    link_fresh: boolean;
  end;

  op_r: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
  end;

  issue_r: record
    op: op_r;
    read: value_r;
  end;

  read_r: record
    op: op_r;
    equal: array [history_t] of boolean;
    read: value_r;
  end;

  result_r: record
    op: op_r;
    value: value_r;
  end;

  message_r: record
    ack: boolean;
    bucket: bucket_t;
  end;

var
  -- upstream
  transport: op_r;
  upstream_credits: queue_fill_t;

  -- bank
  queue: array [0..QUEUE_DEPTH - 1] of op_r;
  queue_fill: queue_fill_t;
  updates: array [0..UPDATE_DEPTH - 1] of bucket_t;
  update_fill: update_fill_t;
  pool_credits: pool_credit_t;
  issued: issue_r;
  read_stage: read_r;
  history: array [history_t] of result_r;
  memory: array [bucket_t] of value_r;

  -- pool
  pool_queue: array [0..POOL_CREDITS - 1] of message_r;
  pool_fill: pool_credit_t;
  update_out: op_r;

  -- sweep and registered idle flags
  mode: mode_t;
  clear_address: bucket_t;
  bank_idle: boolean;
  upstream_idle: boolean;
  pool_idle: boolean;

-- Value helpers

function fresh(): value_r;
var
  v: value_r;
begin
  v.defined := true;
  v.data_fresh := true;
  v.link_fresh := true;
  return v;
end;

function undefined_value(): value_r;
var
  v: value_r;
begin
  v.defined := false;
  v.data_fresh := false;
  v.link_fresh := false;
  return v;
end;

procedure clear_op(var op: op_r);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.bucket;
end;

-- Mark every copy of bucket k other than the newest result stale

procedure age(var v: value_r; data: boolean; link: boolean);
begin
  if data then
    v.data_fresh := false;
  end;
  if link then
    v.link_fresh := false;
  end;
end;

-- Bank holds nothing and every credit is home

function bank_empty(): boolean;
begin
  return queue_fill = 0 & update_fill = 0
    & !issued.op.valid & !read_stage.op.valid & !history[0].op.valid
    & pool_credits = POOL_CREDITS;
end;

function nothing_in_flight(): boolean;
begin
  return !transport.valid & queue_fill = 0 & update_fill = 0
    & !issued.op.valid & !read_stage.op.valid & !history[0].op.valid
    & pool_fill = 0 & !update_out.valid;
end;

startstate
begin
  clear_op(transport);
  upstream_credits := QUEUE_DEPTH;
  for i: 0..QUEUE_DEPTH - 1 do
    clear_op(queue[i]);
  end;
  queue_fill := 0;
  undefine updates;
  update_fill := 0;
  pool_credits := POOL_CREDITS;
  clear_op(issued.op);
  undefine issued.read;
  clear_op(read_stage.op);
  undefine read_stage.equal;
  undefine read_stage.read;
  for h: history_t do
    clear_op(history[h].op);
    undefine history[h].value;
  end;
  for k: bucket_t do
    memory[k] := undefined_value();
  end;
  undefine pool_queue;
  pool_fill := 0;
  clear_op(update_out);

  -- a table clear starts at reset
  mode := CLEARING;
  clear_address := 0;
  bank_idle := false;
  upstream_idle := false;
  pool_idle := false;
end;

ruleset deliver: boolean; k: bucket_t; kind: kind_t; action: action_t;
        flush: boolean do
  rule "core_clk edge"
    -- one rule for each distinct set of inputs
    (deliver -> (mode = LANES_OPEN & upstream_credits > 0 & kind != UPDATE))
    & (!deliver -> (kind = MERGE & k = 0))
    & (action != WAIT -> pool_fill > 0)
    & (action = ALLOCATE -> (pool_fill > 0 & !pool_queue[0].ack))
    & (flush -> mode = LANES_OPEN)
  ==>
  var
    source: value_r;
    result: result_r;
    merged: boolean;
    next_issue: issue_r;
    next_read: read_r;
    write: boolean;
    write_bucket: bucket_t;
    clear_bucket: boolean;
    next_mode: mode_t;
    next_bank_idle: boolean;
    next_upstream_idle: boolean;
    next_pool_idle: boolean;
    message: message_r;
    pool_head: message_r;
    returned_pool_credit: boolean;
  begin
    -- Idle flags sample the state before the edge
    next_bank_idle := bank_empty();
    next_upstream_idle := !transport.valid & upstream_credits = QUEUE_DEPTH;
    next_pool_idle := pool_fill = 0 & !update_out.valid;

    -- Merge stage: newest of the three results, else the read data
    merged := read_stage.op.valid;
    if merged then
      if read_stage.equal[0] then
        source := history[0].value;
      elsif read_stage.equal[1] then
        source := history[1].value;
      elsif read_stage.equal[2] then
        source := history[2].value;
      else
        source := read_stage.read;
      end;
      if !source.defined then
        error "merge took read data from a read that met a write";
      end;
      if !source.link_fresh then
        error "merge source holds a superseded link";
      end;
      if !source.data_fresh then
        error "merge source is not the newest value of its bucket";
      end;
      result.op := read_stage.op;
      result.value := fresh();
    else
      clear_op(result.op);
      undefine result.value;
    end;

    -- Write port: the merge result register, or the table clear
    write := history[0].op.valid;
    clear_bucket := mode = CLEARING;
    if write then
      write_bucket := history[0].op.bucket;
      if clear_bucket then
        error "table clear and a result write share the write port";
      end;
      if !history[0].value.link_fresh then
        error "write puts back a superseded link";
      end;
      if !history[0].value.data_fresh then
        error "write puts back a superseded value";
      end;
    end;
    if clear_bucket then
      if !nothing_in_flight() then
        error "table clear under an operation in flight";
      end;
    end;

    -- Read port: address of the operation issued on this edge
    clear_op(next_issue.op);
    undefine next_issue.read;
    if update_fill > 0 then
      next_issue.op.valid := true;
      next_issue.op.kind := UPDATE;
      next_issue.op.bucket := updates[0];
    elsif queue_fill > 0 & pool_credits > 0 then
      next_issue.op := queue[0];
    end;
    if next_issue.op.valid then
      next_issue.read := memory[next_issue.op.bucket];
      if write then
        if write_bucket = next_issue.op.bucket then
          next_issue.read := undefined_value();
        end;
      end;
      if clear_bucket then
        if clear_address = next_issue.op.bucket then
          next_issue.read := undefined_value();
        end;
      end;
    end;

    -- Equality flags one stage ahead of the merge
    next_read.op := issued.op;
    next_read.read := issued.read;
    if issued.op.valid then
      next_read.equal[0] := read_stage.op.valid & read_stage.op.bucket = issued.op.bucket;
      next_read.equal[1] := history[0].op.valid & history[0].op.bucket = issued.op.bucket;
      next_read.equal[2] := history[1].op.valid & history[1].op.bucket = issued.op.bucket;
    else
      undefine next_read.equal;
      undefine next_read.read;
    end;

    -- Write-stage credits
    if write then
      memory[write_bucket] := history[0].value;
      if history[0].op.kind = MERGE then
        pool_credits := pool_credits + 1;
      end;
    end;

    -- Pool takes the head of its queue
    returned_pool_credit := false;
    if action != WAIT then
      pool_head := pool_queue[0];
      for j: 0..POOL_CREDITS - 2 do
        if j + 1 < pool_fill then
          pool_queue[j] := pool_queue[j + 1];
        end;
      end;
      pool_fill := pool_fill - 1;
      undefine pool_queue[pool_fill];
      if action = DONE then
        returned_pool_credit := true;
      end;
    end;

    -- Issue takes its operation off the buffer or the queue
    if next_issue.op.valid then
      if next_issue.op.kind = UPDATE then
        for j: 0..UPDATE_DEPTH - 2 do
          if j + 1 < update_fill then
            updates[j] := updates[j + 1];
          end;
        end;
        update_fill := update_fill - 1;
        undefine updates[update_fill];
      else
        for j: 0..QUEUE_DEPTH - 2 do
          if j + 1 < queue_fill then
            queue[j] := queue[j + 1];
          end;
        end;
        queue_fill := queue_fill - 1;
        clear_op(queue[queue_fill]);
        pool_credits := pool_credits - 1;
        upstream_credits := upstream_credits + 1;
      end;
    end;
    -- Link update register into the bank's buffer
    if update_out.valid then
      if update_fill = UPDATE_DEPTH then
        error "link-update buffer overflow";
      end;
      updates[update_fill] := update_out.bucket;
      update_fill := update_fill + 1;
    end;
    if action = ALLOCATE then
      update_out.valid := true;
      update_out.kind := UPDATE;
      update_out.bucket := pool_head.bucket;
    else
      clear_op(update_out);
    end;
    if returned_pool_credit then
      if pool_credits = POOL_CREDITS then
        error "pool credit returned twice";
      end;
      pool_credits := pool_credits + 1;
    end;

    -- Requests and acknowledgements leave from the merge stage, in order
    if merged then
      if result.op.kind = CHAIN | result.op.kind = UPDATE then
        if pool_fill = POOL_CREDITS then
          error "pool queue overflow";
        end;
        message.ack := result.op.kind = UPDATE;
        message.bucket := result.op.bucket;
        pool_queue[pool_fill] := message;
        pool_fill := pool_fill + 1;
      end;
    end;

    -- Shift the pipeline
    history[2] := history[1];
    history[1] := history[0];
    history[0] := result;
    read_stage := next_read;
    issued := next_issue;

    -- A merge that changes its bucket supersedes every older copy
    if merged & result.op.kind != CHAIN then
      for k: bucket_t do
        if k = result.op.bucket then
          age(memory[k], result.op.kind != UPDATE, result.op.kind = UPDATE);
          for h: 1..HISTORY - 1 do
            if history[h].op.valid then
              if history[h].op.bucket = k then
                age(history[h].value, result.op.kind != UPDATE, result.op.kind = UPDATE);
              end;
            end;
          end;
          if issued.op.valid then
            if issued.op.bucket = k then
              age(issued.read, result.op.kind != UPDATE, result.op.kind = UPDATE);
            end;
          end;
          if read_stage.op.valid then
            if read_stage.op.bucket = k then
              age(read_stage.read, result.op.kind != UPDATE, result.op.kind = UPDATE);
            end;
          end;
        end;
      end;
    end;

    -- Upstream
    if transport.valid then
      if queue_fill = QUEUE_DEPTH then
        error "bank queue overflow";
      end;
      queue[queue_fill] := transport;
      queue_fill := queue_fill + 1;
    end;
    if deliver then
      transport.valid := true;
      transport.kind := kind;
      transport.bucket := k;
      upstream_credits := upstream_credits - 1;
    else
      clear_op(transport);
    end;

    -- Sweep
    next_mode := mode;
    switch mode
      case LANES_OPEN:
        if flush then
          next_mode := FLUSH_REQUESTED;
        end;
      case FLUSH_REQUESTED:
        -- flush_req reaches the sweep one cycle after the handshake
        next_mode := DRAINING;
      case DRAINING:
        if bank_idle & upstream_idle & pool_idle then
          next_mode := CLEARING;
          clear_address := 0;
        end;
      case CLEARING:
        -- clear one bucket and supersede every older copy of it
        memory[clear_address] := fresh();
        for h: 1..HISTORY - 1 do
          if history[h].op.valid then
            if history[h].op.bucket = clear_address then
              age(history[h].value, true, true);
            end;
          end;
        end;
        if issued.op.valid then
          if issued.op.bucket = clear_address then
            age(issued.read, true, true);
          end;
        end;
        if read_stage.op.valid then
          if read_stage.op.bucket = clear_address then
            age(read_stage.read, true, true);
          end;
        end;
        if clear_address = BUCKET_COUNT - 1 then
          next_mode := LANES_OPEN;
        else
          clear_address := clear_address + 1;
        end;
    end;
    mode := next_mode;
    bank_idle := next_bank_idle;
    upstream_idle := next_upstream_idle;
    pool_idle := next_pool_idle;
  end;
end;

-- Checks between edges

invariant "a settled bucket holds its newest value"
  forall k: bucket_t do
    (mode != CLEARING & !(history[0].op.valid & history[0].op.bucket = k))
      -> (memory[k].defined & memory[k].data_fresh & memory[k].link_fresh)
  end;

invariant "every buffered link update holds a pool credit"
  update_fill <= POOL_CREDITS - pool_credits;
