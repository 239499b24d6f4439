-- Bank and overflow pool messages
--
-- Each bank operation is atomic here (read, merge and write in one step), so
-- the bank's pipeline and bypass are left to bank_pipeline.m. The pool serves
-- one message at a time, so a walk is one step too, and the pool's own merge
-- loop, hop timing and bypass are left out. Boxes are one-dimensional: three
-- disjoint points and one box that overlaps them all, which is enough for a
-- record to match two entries of one chain. Reports only count as credits,
-- an entry is confirmed at two records, and there is no flush, so the free
-- list is never refilled. Five records and two pool entries keep the run
-- within minutes; with six records and three entries it did not finish in
-- seven minutes. A bank reaches the pool only from its second record in a
-- bucket, so PRELOAD = 1 starts every bucket with one record of box A, which
-- lets every bank send a request with few records left to issue.

const
  BANK_COUNT: 2;
  BUCKET_COUNT: 2;
  ENTRY_COUNT: 2;
  POOL_CREDITS: 2;
  REPORT_CREDITS: 1;
  TABLE_SIZE: BANK_COUNT * POOL_CREDITS;
  RECORD_LIMIT: 5;
  CONFIRM_COUNT: 2;
  PRELOAD: 0;

type
  bank_t: scalarset(BANK_COUNT);
  bucket_t: scalarset(BUCKET_COUNT);
  entry_t: 0..ENTRY_COUNT - 1;
  link_t: 0..ENTRY_COUNT;
  box_t: enum { BOX_A, BOX_B, BOX_C, BOX_ALL };
  count_t: 0..RECORD_LIMIT;
  credit_t: 0..POOL_CREDITS;
  report_t: 0..REPORT_CREDITS;
  slot_t: 0..POOL_CREDITS - 1;
  table_t: 0..TABLE_SIZE - 1;
  table_fill_t: 0..TABLE_SIZE;
  serial_t: 0..RECORD_LIMIT - 1;
  issued_t: 0..RECORD_LIMIT;
  length_t: 0..ENTRY_COUNT + 1;

  entry_r: record
    count: count_t;
    box: box_t;
    link: link_t;
    reported: boolean;
  end;

  message_r: record
    ack: boolean;
    bucket: bucket_t;
    link: link_t;
    box: box_t;
    serial: serial_t;
  end;

  update_r: record
    bucket: bucket_t;
    index: entry_t;
  end;

  bank_r: record
    buckets: array [bucket_t] of entry_r;
    pool_credits: credit_t;
    report_credits: report_t;
    reports_waiting: report_t;
    requests: array [slot_t] of message_r;
    request_fill: credit_t;
    updates: array [slot_t] of update_r;
    update_fill: credit_t;
  end;

  pending_r: record
    valid: boolean;
    bank: bank_t;
    bucket: bucket_t;
    newest: entry_t;
  end;

  log_r: record
    bank: bank_t;
    bucket: bucket_t;
    box: box_t;
    dropped: boolean;
  end;

  owner_r: record
    bank: bank_t;
    bucket: bucket_t;
  end;

  chain_t: array [0..ENTRY_COUNT] of entry_r;

var
  banks: array [bank_t] of bank_r;
  pool: array [entry_t] of entry_r;
  free_next: link_t;
  table: array [table_t] of pending_r;
  pool_report_credits: report_t;
  pool_reports_waiting: report_t;

  -- ghost state for the checks
  log: array [serial_t] of log_r;
  issued: issued_t;
  head: array [bank_t] of array [bucket_t] of link_t;
  owner: array [entry_t] of owner_r;

-- Box overlap and union

function overlaps(a: box_t; b: box_t): boolean;
begin
  return a = b | a = BOX_ALL | b = BOX_ALL;
end;

function unite(a: box_t; b: box_t): box_t;
begin
  if a = b then
    return a;
  end;
  return BOX_ALL;
end;

-- Pending-link table

function table_find(b: bank_t; k: bucket_t): table_t;
begin
  for t: table_t do
    if table[t].valid then
      if table[t].bank = b & table[t].bucket = k then
        return t;
      end;
    end;
  end;
  return TABLE_SIZE - 1;
end;

function table_has(b: bank_t; k: bucket_t): boolean;
begin
  return exists t: table_t do
    table[t].valid & table[t].bank = b & table[t].bucket = k
  end;
end;

function table_entries(b: bank_t): table_fill_t;
var
  count: table_fill_t;
begin
  count := 0;
  for t: table_t do
    if table[t].valid then
      if table[t].bank = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function chain_head(b: bank_t; k: bucket_t): link_t;
begin
  if table_has(b, k) then
    return table[table_find(b, k)].newest;
  end;
  return banks[b].buckets[k].link;
end;

-- Chain walks

function on_chain(start: link_t; target: entry_t): boolean;
var
  p: link_t;
  steps: length_t;
begin
  p := start;
  steps := 0;
  while p != ENTRY_COUNT & steps < ENTRY_COUNT do
    if p = target then
      return true;
    end;
    p := pool[p].link;
    steps := steps + 1;
  end;
  return false;
end;

function chain_is_sound(start: link_t): boolean;
var
  p: link_t;
  steps: length_t;
begin
  p := start;
  steps := 0;
  while p != ENTRY_COUNT do
    if p >= free_next | steps = ENTRY_COUNT then
      return false;
    end;
    p := pool[p].link;
    steps := steps + 1;
  end;
  return true;
end;

-- Channel helpers

procedure push_request(b: bank_t; m: message_r);
begin
  assert banks[b].request_fill < POOL_CREDITS "request channel overflow";
  banks[b].requests[banks[b].request_fill] := m;
  banks[b].request_fill := banks[b].request_fill + 1;
end;

procedure pop_request(b: bank_t);
begin
  for s: slot_t do
    if s + 1 < banks[b].request_fill then
      banks[b].requests[s] := banks[b].requests[s + 1];
    end;
  end;
  banks[b].request_fill := banks[b].request_fill - 1;
  undefine banks[b].requests[banks[b].request_fill];
end;

procedure push_update(b: bank_t; k: bucket_t; index: entry_t);
var
  fill: credit_t;
begin
  fill := banks[b].update_fill;
  assert fill < POOL_CREDITS "link-update buffer overflow";
  banks[b].updates[fill].bucket := k;
  banks[b].updates[fill].index := index;
  banks[b].update_fill := fill + 1;
end;

procedure pop_update(b: bank_t);
begin
  for s: slot_t do
    if s + 1 < banks[b].update_fill then
      banks[b].updates[s] := banks[b].updates[s + 1];
    end;
  end;
  banks[b].update_fill := banks[b].update_fill - 1;
  undefine banks[b].updates[banks[b].update_fill];
end;

procedure return_pool_credit(b: bank_t);
begin
  assert banks[b].pool_credits < POOL_CREDITS "pool credit returned twice";
  banks[b].pool_credits := banks[b].pool_credits + 1;
end;

-- Reference chain of one bucket, replayed from the record log in bank order

function reference_chain(b: bank_t; k: bucket_t; var chain: chain_t): length_t;
var
  length: length_t;
  hit: length_t;
begin
  length := 0;
  for i: serial_t do
    if i < issued then
      if log[i].bank = b & log[i].bucket = k then
        hit := length;
        for j: 0..ENTRY_COUNT do
          if j < length & hit = length then
            if overlaps(chain[j].box, log[i].box) then
              hit := j;
            end;
          end;
        end;
        if log[i].dropped then
          assert hit = length "a record that matched an entry was dropped";
        elsif hit < length then
          chain[hit].count := chain[hit].count + 1;
          chain[hit].box := unite(chain[hit].box, log[i].box);
        elsif length = 0 then
          chain[0].count := 1;
          chain[0].box := log[i].box;
          chain[0].link := ENTRY_COUNT;
          chain[0].reported := false;
          length := 1;
        else
          -- insert at the head of the pool chain, behind the bucket
          for j: 0..ENTRY_COUNT do
            if ENTRY_COUNT - j >= 2 & ENTRY_COUNT - j <= length then
              chain[ENTRY_COUNT - j] := chain[ENTRY_COUNT - j - 1];
            end;
          end;
          chain[1].count := 1;
          chain[1].box := log[i].box;
          chain[1].link := ENTRY_COUNT;
          chain[1].reported := false;
          length := length + 1;
        end;
      end;
    end;
  end;
  return length;
end;

function chain_agrees(b: bank_t; k: bucket_t): boolean;
var
  chain: chain_t;
  length: length_t;
  p: link_t;
  position: length_t;
begin
  length := reference_chain(b, k, chain);
  if length = 0 then
    return banks[b].buckets[k].count = 0;
  end;
  if banks[b].buckets[k].count != chain[0].count | banks[b].buckets[k].box != chain[0].box then
    return false;
  end;
  p := banks[b].buckets[k].link;
  position := 1;
  while p != ENTRY_COUNT do
    if position = length then
      return false;
    end;
    if pool[p].count != chain[position].count | pool[p].box != chain[position].box then
      return false;
    end;
    p := pool[p].link;
    position := position + 1;
  end;
  return position = length;
end;

-- Start with an empty table and every credit at its bank

startstate
begin
  for b: bank_t do
    for k: bucket_t do
      banks[b].buckets[k].count := 0;
      undefine banks[b].buckets[k].box;
      banks[b].buckets[k].link := ENTRY_COUNT;
      banks[b].buckets[k].reported := false;
      head[b][k] := ENTRY_COUNT;
    end;
    banks[b].pool_credits := POOL_CREDITS;
    banks[b].report_credits := REPORT_CREDITS;
    banks[b].reports_waiting := 0;
    undefine banks[b].requests;
    banks[b].request_fill := 0;
    undefine banks[b].updates;
    banks[b].update_fill := 0;
  end;
  undefine pool;
  free_next := 0;
  for t: table_t do
    table[t].valid := false;
    undefine table[t].bank;
    undefine table[t].bucket;
    undefine table[t].newest;
  end;
  pool_report_credits := REPORT_CREDITS;
  pool_reports_waiting := 0;
  undefine log;
  issued := 0;
  undefine owner;

  -- log the preloaded records as issued
  if PRELOAD = 1 then
    for b: bank_t do
      for k: bucket_t do
        log[issued].bank := b;
        log[issued].bucket := k;
        log[issued].box := BOX_A;
        log[issued].dropped := false;
        banks[b].buckets[k].count := 1;
        banks[b].buckets[k].box := BOX_A;
        issued := issued + 1;
      end;
    end;
    assert RECORD_LIMIT - issued >= BANK_COUNT "preload leaves fewer records than banks";
  end;
end;

-- Issue a record into a bank

ruleset b: bank_t; k: bucket_t; x: box_t do
  rule "bank merges a record"
    issued < RECORD_LIMIT & banks[b].pool_credits > 0 & banks[b].report_credits > 0
  ==>
  var
    m: message_r;
  begin
    log[issued].bank := b;
    log[issued].bucket := k;
    log[issued].box := x;
    log[issued].dropped := false;

    alias e: banks[b].buckets[k] do
      if e.count = 0 then
        assert e.link = ENTRY_COUNT "empty bucket with a chain";
        e.count := 1;
        e.box := x;
      elsif overlaps(e.box, x) then
        e.count := e.count + 1;
        e.box := unite(e.box, x);
        if e.count = CONFIRM_COUNT then
          assert !e.reported "entry reported twice";
          e.reported := true;
          banks[b].report_credits := banks[b].report_credits - 1;
          banks[b].reports_waiting := banks[b].reports_waiting + 1;
        end;
      else
        m.ack := false;
        m.bucket := k;
        m.link := e.link;
        m.box := x;
        m.serial := issued;
        push_request(b, m);
        banks[b].pool_credits := banks[b].pool_credits - 1;
      end;
    end;

    issued := issued + 1;
  end;
end;

-- Apply a link update and acknowledge it on the request channel

ruleset b: bank_t do
  rule "bank applies a link update"
    banks[b].update_fill > 0
  ==>
  var
    u: update_r;
    m: message_r;
  begin
    u := banks[b].updates[0];
    pop_update(b);

    alias e: banks[b].buckets[u.bucket] do
      if e.count = 0 then
        error "link update for an empty bucket";
      end;
      if pool[u.index].link != e.link then
        error "link update skips an entry of its chain";
      end;
      e.link := u.index;
    end;

    m.ack := true;
    m.bucket := u.bucket;
    m.link := u.index;
    undefine m.box;
    undefine m.serial;
    push_request(b, m);
  end;
end;

-- Pool takes the head of one bank's request channel

ruleset b: bank_t do
  rule "pool takes a message"
    banks[b].request_fill > 0
    & (banks[b].requests[0].ack | pool_report_credits > 0)
  ==>
  var
    m: message_r;
    t: table_t;
    listed: boolean;
    start: link_t;
    p: link_t;
    hit: link_t;
    n: entry_t;
    placed: boolean;
  begin
    m := banks[b].requests[0];
    pop_request(b);
    listed := table_has(b, m.bucket);
    t := table_find(b, m.bucket);

    if m.ack then
      -- retire only on the acknowledgement of the newest link
      if !listed then
        error "acknowledgement without a pending chain";
      end;
      if table[t].newest = m.link then
        table[t].valid := false;
        undefine table[t].bank;
        undefine table[t].bucket;
        undefine table[t].newest;
      elsif !on_chain(table[t].newest, m.link) then
        error "acknowledgement of a link outside its chain";
      end;
      return_pool_credit(b);
    else
      -- start the walk at the newest head
      if listed then
        start := table[t].newest;
      else
        start := m.link;
      end;
      if start != head[b][m.bucket] then
        error "walk starts below the head of its chain";
      end;

      -- find the first match
      p := start;
      hit := ENTRY_COUNT;
      while p != ENTRY_COUNT & hit = ENTRY_COUNT do
        if overlaps(pool[p].box, m.box) then
          hit := p;
        else
          p := pool[p].link;
        end;
      end;

      if hit != ENTRY_COUNT then
        -- merge into the matching entry
        pool[hit].count := pool[hit].count + 1;
        pool[hit].box := unite(pool[hit].box, m.box);
        if pool[hit].count = CONFIRM_COUNT then
          assert !pool[hit].reported "entry reported twice";
          pool[hit].reported := true;
          pool_report_credits := pool_report_credits - 1;
          pool_reports_waiting := pool_reports_waiting + 1;
        end;
        return_pool_credit(b);
      elsif free_next < ENTRY_COUNT then
        -- allocate at the head and send the link update
        n := free_next;
        free_next := free_next + 1;
        pool[n].count := 1;
        pool[n].box := m.box;
        pool[n].link := start;
        pool[n].reported := false;
        owner[n].bank := b;
        owner[n].bucket := m.bucket;
        head[b][m.bucket] := n;
        if listed then
          table[t].newest := n;
        else
          placed := false;
          for s: table_t do
            if !placed & !table[s].valid then
              table[s].valid := true;
              table[s].bank := b;
              table[s].bucket := m.bucket;
              table[s].newest := n;
              placed := true;
            end;
          end;
          if !placed then
            error "pending-link table full";
          end;
        end;
        push_update(b, m.bucket, n);
      else
        -- free list empty
        log[m.serial].dropped := true;
        return_pool_credit(b);
      end;
    end;
  end;
end;

-- Report multiplexer takes a report

ruleset b: bank_t do
  rule "report taken from a bank"
    banks[b].reports_waiting > 0
  ==>
  begin
    banks[b].reports_waiting := banks[b].reports_waiting - 1;
    banks[b].report_credits := banks[b].report_credits + 1;
  end;
end;

rule "report taken from the pool"
  pool_reports_waiting > 0
==>
begin
  pool_reports_waiting := pool_reports_waiting - 1;
  pool_report_credits := pool_report_credits + 1;
end;

-- Compare the settled table with the reference

rule "table settled"
  issued = RECORD_LIMIT
  & (forall b: bank_t do
       banks[b].request_fill = 0 & banks[b].update_fill = 0
       & banks[b].reports_waiting = 0
     end)
  & pool_reports_waiting = 0
==>
begin
  for b: bank_t do
    assert banks[b].pool_credits = POOL_CREDITS "pool credit lost";
    assert banks[b].report_credits = REPORT_CREDITS "report credit lost";
    for k: bucket_t do
      assert !table_has(b, k) "pending-link entry left after its acknowledgement";
      assert chain_agrees(b, k) "chain differs from the reference table";
    end;
  end;
  for p: entry_t do
    if p < free_next then
      assert pool[p].reported = (pool[p].count >= CONFIRM_COUNT) "pool entry report count wrong";
    end;
  end;
end;

-- Ownership of pool entries

invariant "every allocated pool entry is on exactly one chain"
  forall p: entry_t do
    p < free_next -> ((exists b: bank_t do exists k: bucket_t do
         on_chain(chain_head(b, k), p)
         & b = owner[p].bank & k = owner[p].bucket
       end end)
      & (forall b: bank_t do forall k: bucket_t do
           on_chain(chain_head(b, k), p) -> (b = owner[p].bank & k = owner[p].bucket)
         end end))
  end;

invariant "chains hold only allocated entries and end"
  forall b: bank_t do forall k: bucket_t do
    chain_is_sound(chain_head(b, k))
  end end;

invariant "a bucket's link is on its own chain"
  forall b: bank_t do forall k: bucket_t do
    banks[b].buckets[k].link = ENTRY_COUNT
    | on_chain(chain_head(b, k), banks[b].buckets[k].link)
  end end;

invariant "credits home means nothing in flight for the bank"
  forall b: bank_t do
    banks[b].pool_credits = POOL_CREDITS ->
      (banks[b].request_fill = 0 & banks[b].update_fill = 0
       & forall k: bucket_t do !table_has(b, k) end)
  end;

invariant "a bank's pending-link entries are held by its own credits"
  forall b: bank_t do
    table_entries(b) <= POOL_CREDITS - banks[b].pool_credits
  end;

invariant "one pending-link entry a chain"
  forall s: table_t do forall t: table_t do
    (s != t & table[s].valid & table[t].valid) ->
      !(table[s].bank = table[t].bank & table[s].bucket = table[t].bucket)
  end end;
