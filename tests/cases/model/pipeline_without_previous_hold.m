const
  INDICES: 2;
  COUNTER_MAX: 3;
  COUNTER_INITIAL: 2;
  QUEUE_SLOTS: 3;

  -- bypasses that a failing variant turns off
  HOLD_PREVIOUS_TRAINING: false;
  FORWARD_TO_QUEUE_WRITE: true;

type
  index_t: 0..INDICES-1;
  counter_t: 0..COUNTER_MAX;
  slot_t: 0..QUEUE_SLOTS-1;
  slot_count_t: 0..QUEUE_SLOTS;

  stage_t: record
    valid: boolean;
    p_index: index_t;
    c_index: index_t;
    p_value: counter_t;
    c_value: counter_t;
  end;

  queue_entry_t: record
    p_index: index_t;
    c_index: index_t;
    filled: boolean;
    ready: boolean;
    p_value: counter_t;
    c_value: counter_t;
  end;

  training_t: record
    valid: boolean;
    p_index: index_t;
    p_value: counter_t;
    c_index: index_t;
    c_value: counter_t;
  end;

var
  table_p: array [index_t] of counter_t;
  table_c: array [index_t] of counter_t;
  ghost_p: array [index_t] of counter_t;
  ghost_c: array [index_t] of counter_t;

  -- s2 holds the SRAM read data, s3 and s4 the selected counters
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;

  queue: array [slot_t] of queue_entry_t;
  queue_count: slot_count_t;
  train_prev: training_t;

function step(value: counter_t; clean: boolean): counter_t;
begin
  if clean then
    return (value = COUNTER_MAX ? value : value + 1);
  else
    return (value = 0 ? value : value - 1);
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.p_index;
  undefine s.c_index;
  undefine s.p_value;
  undefine s.c_value;
end;

procedure clear_training(var t: training_t);
begin
  t.valid := false;
  undefine t.p_index;
  undefine t.p_value;
  undefine t.c_index;
  undefine t.c_value;
end;

function forward_p(value: counter_t; index: index_t; t: training_t): counter_t;
begin
  if t.valid then
    if t.p_index = index then
      return t.p_value;
    end;
  end;
  return value;
end;

function forward_c(value: counter_t; index: index_t; t: training_t): counter_t;
begin
  if t.valid then
    if t.c_index = index then
      return t.c_value;
    end;
  end;
  return value;
end;

startstate
begin
  for i: index_t do
    table_p[i] := COUNTER_INITIAL;
    table_c[i] := COUNTER_INITIAL;
    ghost_p[i] := COUNTER_INITIAL;
    ghost_c[i] := COUNTER_INITIAL;
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  undefine queue;
  queue_count := 0;
  clear_training(train_prev);
end;

-- one core_clk cycle; request is the west port, retire the head's
-- results being in and no no-data response holding it
ruleset request: boolean; p_index: index_t; c_index: index_t; retire: boolean; clean: boolean do
  rule "cycle"
    (request | (p_index = 0 & c_index = 0)) & (retire | clean)
  ==>
  var
    train: training_t;
    retiring: boolean;
    write_slot: 0..QUEUE_SLOTS;
    ready_slot: 0..QUEUE_SLOTS;
    younger: 0..3;
    captured: stage_t;
    held: stage_t;
    old_p: counter_t;
    old_c: counter_t;
  begin
    -- no credit, no request
    if request & queue_count + (s1.valid ? 1 : 0) >= QUEUE_SLOTS then
      return;
    end;
    cover "request waits for a credit" !request & queue_count + (s1.valid ? 1 : 0) = QUEUE_SLOTS;

    -- queue slots of s4 and s5, counted back from the youngest
    younger := (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0);
    if s4.valid then
      write_slot := queue_count - 1 - younger;
    end;
    if s5.valid then
      ready_slot := queue_count - 1 - younger - (s4.valid ? 1 : 0);
    end;

    -- retirement and training
    retiring := retire & queue_count > 0;
    if retiring then
      retiring := queue[0].ready;
    end;
    if retiring then
      assert queue[0].p_value = ghost_p[queue[0].p_index]
        & queue[0].c_value = ghost_c[queue[0].c_index] "training starts from a stale value";
      train.valid := true;
      train.p_index := queue[0].p_index;
      train.c_index := queue[0].c_index;
      train.p_value := step(queue[0].p_value, clean);
      train.c_value := step(queue[0].c_value, clean);
      ghost_p[train.p_index] := step(ghost_p[train.p_index], clean);
      ghost_c[train.c_index] := step(ghost_c[train.c_index], clean);
      cover "counter saturates high" clean & queue[0].p_value = COUNTER_MAX;
      cover "counter saturates low" !clean & queue[0].c_value = 0;
      cover "back-to-back trainings of one index"
        train_prev.valid & train_prev.p_index = train.p_index;
      cover "training on the read edge of the same index"
        s1.valid & s1.p_index = train.p_index;
      cover "training in cycle 2 of the same index"
        s2.valid & s2.p_index = train.p_index;
      cover "training on the queue write of the same index"
        s4.valid & s4.p_index = train.p_index;
    else
      clear_training(train);
    end;

    -- cycle 2 capture: the current training wins over the previous one,
    -- which wins over the SRAM word
    if s2.valid then
      captured := s2;
      if HOLD_PREVIOUS_TRAINING then
        captured.p_value := forward_p(captured.p_value, captured.p_index, train_prev);
        captured.c_value := forward_c(captured.c_value, captured.c_index, train_prev);
      end;
      captured.p_value := forward_p(captured.p_value, captured.p_index, train);
      captured.c_value := forward_c(captured.c_value, captured.c_index, train);
      assert captured.p_value = ghost_p[captured.p_index]
        & captured.c_value = ghost_c[captured.c_index] "prediction misses a training";
    else
      clear_stage(captured);
    end;

    -- cycle 3 hold
    if s3.valid then
      held := s3;
      held.p_value := forward_p(held.p_value, held.p_index, train);
      held.c_value := forward_c(held.c_value, held.c_index, train);
    else
      clear_stage(held);
    end;

    -- queue entries already written
    if train.valid then
      for q: slot_t do
        if q < queue_count then
          if queue[q].filled then
            queue[q].p_value := forward_p(queue[q].p_value, queue[q].p_index, train);
            queue[q].c_value := forward_c(queue[q].c_value, queue[q].c_index, train);
          end;
        end;
      end;
    end;

    -- cycle 4 queue write
    if s4.valid then
      assert queue[write_slot].p_index = s4.p_index & !queue[write_slot].filled "queue write misses its slot";
      queue[write_slot].filled := true;
      if FORWARD_TO_QUEUE_WRITE then
        queue[write_slot].p_value := forward_p(s4.p_value, s4.p_index, train);
        queue[write_slot].c_value := forward_c(s4.c_value, s4.c_index, train);
      else
        queue[write_slot].p_value := s4.p_value;
        queue[write_slot].c_value := s4.c_value;
      end;
    end;

    -- cycle 5 marks the slot ready
    if s5.valid then
      assert queue[ready_slot].filled & !queue[ready_slot].ready "ready mark misses its slot";
      queue[ready_slot].ready := true;
    end;

    -- head leaves
    if retiring then
      for q: slot_t do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- slot taken at the end of cycle 1
    if s1.valid then
      queue[queue_count].p_index := s1.p_index;
      queue[queue_count].c_index := s1.c_index;
      queue[queue_count].filled := false;
      queue[queue_count].ready := false;
      undefine queue[queue_count].p_value;
      undefine queue[queue_count].c_value;
      queue_count := queue_count + 1;
    end;

    -- SRAM read at the end of cycle 1 returns the old word on a same-edge write
    old_p := 0;
    old_c := 0;
    if s1.valid then
      old_p := table_p[s1.p_index];
      old_c := table_c[s1.c_index];
    end;
    if train.valid then
      table_p[train.p_index] := train.p_value;
      table_c[train.c_index] := train.c_value;
    end;

    -- stages move on
    s5 := s4;
    if s5.valid then
      undefine s5.p_value;
      undefine s5.c_value;
    end;
    s4 := held;
    s3 := captured;
    s2 := s1;
    if s2.valid then
      s2.p_value := old_p;
      s2.c_value := old_c;
    end;
    if request then
      s1.valid := true;
      s1.p_index := p_index;
      s1.c_index := c_index;
    else
      clear_stage(s1);
    end;
    train_prev := train;
  end;
end;

invariant "tables equal in-order training"
  forall i: index_t do
    table_p[i] = ghost_p[i] & table_c[i] = ghost_c[i]
  end;

invariant "held values follow the tables"
  (s3.valid -> (s3.p_value = ghost_p[s3.p_index] & s3.c_value = ghost_c[s3.c_index]))
  & (s4.valid -> (s4.p_value = ghost_p[s4.p_index] & s4.c_value = ghost_c[s4.c_index]))
  & forall q: slot_t do
      (q < queue_count & queue[q].filled)
      -> (queue[q].p_value = ghost_p[queue[q].p_index] & queue[q].c_value = ghost_c[queue[q].c_index])
    end;
