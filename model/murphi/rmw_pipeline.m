-- Bank pipeline with its read-modify-write unit, cycle by cycle

const
  QUEUE_DEPTH: 2;
  CLEAR_WORDS: 3;
  AGE_LIMIT: CLEAR_WORDS + 1;

type
  Port: 0..1;
  Credit: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  Age: 0..AGE_LIMIT;
  Word: 0..CLEAR_WORDS-1;

  -- Contents of the tracked word: empty, or key A with value 0 or 1
  Content: enum { EMPTY, A0, A1 };

  UpdateOp: enum { FIND, WRITE_IF_FREE, WRITE_IF_MATCH, CLEAR_BANK };

  -- Top choice for the update port in one cycle
  UpdateChoice: 0..7;

  Kind: enum { LOOKUP, RMW_READ };

  -- Order check: two lookups of a port are marked, and the second must not leave first
  Mark: enum { PLAIN, FIRST, SECOND };
  Tracking: enum { UNMARKED, FIRST_SENT, BOTH_SENT, FIRST_OUT, FINISHED };

  Request: record
    valid: boolean;
    mark: Mark;
  end;

  Stage: record
    valid: boolean;
    kind: Kind;
    port: Port;
    mark: Mark;
    data: Content;
    after_read: boolean;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    marks: array [QueueIndex] of Mark;
  end;

  RmwPhase: enum { RMW_IDLE, READ_REQUEST, READING, WRITE_REQUEST, CLEARING };

  Rmw: record
    phase: RmwPhase;
    op: UpdateOp;
    data: Content;
    read_data: Content;
    word: Word;
  end;

  UpdateIn: record
    valid: boolean;
    op: UpdateOp;
    data: Content;
  end;

var
  -- Top side: credits, order tracking and the update handshake
  credits: array [Port] of Credit;
  tracking: array [Port] of Tracking;
  update_busy: boolean;

  -- Request repeater and partition input registers
  repeater: array [Port] of Request;
  input: array [Port] of Request;
  update_in: UpdateIn;

  -- Bank
  queues: array [Port] of Queue;
  round_robin: Port;
  age: array [Port] of Age;
  rmw: Rmw;
  memory: Content;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  result: Stage;
  credit_out: array [Port] of boolean;
  update_response: boolean;

procedure empty_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

function is_a(content: Content): boolean;
begin
  return content = A0 | content = A1;
end;

procedure push(var queue: Queue; mark: Mark);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.marks[queue.count] := mark;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Queue);
begin
  assert queue.count > 0 "pop of an empty queue";
  for i: QueueIndex do
    if i + 1 < queue.count then
      queue.marks[i] := queue.marks[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.marks[queue.count];
end;

startstate
begin
  for p: Port do
    credits[p] := QUEUE_DEPTH;
    tracking[p] := UNMARKED;
    empty_request(repeater[p]);
    empty_request(input[p]);
    undefine queues[p];
    queues[p].count := 0;
    age[p] := 0;
    credit_out[p] := false;
  endfor;
  update_busy := false;
  undefine update_in;
  update_in.valid := false;
  round_robin := 0;
  undefine rmw;
  rmw.phase := RMW_IDLE;
  memory := EMPTY;
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  empty_stage(result);
  update_response := false;
end;

-- One rising edge of clk

ruleset send0: 0..2; send1: 0..2; choice: UpdateChoice do
  rule "clock edge"
    (send0 = 0 | credits[0] > 0)
    & (send1 = 0 | credits[1] > 0)
    & (send0 != 2 | tracking[0] = UNMARKED | tracking[0] = FIRST_SENT)
    & (send1 != 2 | tracking[1] = UNMARKED | tracking[1] = FIRST_SENT)
    & (choice = 0 | (!update_busy & !update_response))
  ==>
  var
    send: array [Port] of boolean;
    marked: array [Port] of boolean;
    candidate: array [Port] of boolean;
    from_queue: array [Port] of boolean;
    granted: array [Port] of boolean;
    grant_port: Port;
    next_s1: Stage;
    next_memory: Content;
    next_rmw: Rmw;
    next_response: boolean;
    next_queues: array [Port] of Queue;
    next_input: array [Port] of Request;
    next_result: Stage;
  begin
    send[0] := send0 != 0;
    send[1] := send1 != 0;
    marked[0] := send0 = 2;
    marked[1] := send1 = 2;
    next_memory := memory;
    next_rmw := rmw;
    next_response := false;
    next_queues := queues;
    empty_stage(next_s1);
    empty_stage(next_result);

    -- Arbitrate: clear word, RMW write, RMW read, then lookups round robin
    for p: Port do
      granted[p] := false;
      from_queue[p] := queues[p].count > 0;
      candidate[p] := queues[p].count > 0 | input[p].valid;
    endfor;

    if rmw.phase = CLEARING then
      if rmw.word = 0 then
        next_memory := EMPTY;
      endif;
      if rmw.word = CLEAR_WORDS - 1 then
        undefine next_rmw;
        next_rmw.phase := RMW_IDLE;
        next_response := true;
      else
        next_rmw.word := rmw.word + 1;
      endif;

    elsif rmw.phase = WRITE_REQUEST then
      -- Lookups granted since the read must have seen the old word
      if s1.valid & s1.kind = LOOKUP & s1.after_read then
        assert s1.data = rmw.read_data "lookup after the RMW read saw new contents";
      endif;
      if s2.valid & s2.kind = LOOKUP & s2.after_read then
        assert s2.data = rmw.read_data "lookup after the RMW read saw new contents";
      endif;
      if s3.valid & s3.kind = LOOKUP & s3.after_read then
        assert s3.data = rmw.read_data "lookup after the RMW read saw new contents";
      endif;
      next_memory := rmw.data;
      undefine next_rmw;
      next_rmw.phase := RMW_IDLE;
      next_response := true;

    elsif rmw.phase = READ_REQUEST then
      next_s1.valid := true;
      next_s1.kind := RMW_READ;
      next_s1.data := memory;
      next_rmw.phase := READING;

    elsif candidate[0] | candidate[1] then
      if candidate[round_robin] then
        grant_port := round_robin;
      elsif round_robin = 0 then
        grant_port := 1;
      else
        grant_port := 0;
      endif;
      granted[grant_port] := true;
      round_robin := 1 - grant_port;

      next_s1.valid := true;
      next_s1.kind := LOOKUP;
      next_s1.port := grant_port;
      next_s1.data := memory;
      next_s1.after_read := rmw.phase = READING;
      if from_queue[grant_port] then
        next_s1.mark := queues[grant_port].marks[0];
        pop(next_queues[grant_port]);
      else
        next_s1.mark := input[grant_port].mark;
      endif;
    endif;

    -- Queue every input that was not taken by the bypass
    for p: Port do
      if input[p].valid & !(granted[p] & !from_queue[p]) then
        push(next_queues[p], input[p].mark);
      endif;
    endfor;

    -- Age of each port's oldest waiting lookup
    for p: Port do
      if candidate[p] & !granted[p] then
        assert age[p] < AGE_LIMIT "lookup starved";
        age[p] := age[p] + 1;
      else
        age[p] := 0;
      endif;
    endfor;

    -- RMW unit: test the condition on the corrected read
    if s3.valid & s3.kind = RMW_READ then
      assert rmw.phase = READING "RMW read data not expected";
      next_rmw.read_data := s3.data;
      switch rmw.op
      case WRITE_IF_FREE:
        if s3.data = EMPTY then
          next_rmw.phase := WRITE_REQUEST;
        endif;
      case WRITE_IF_MATCH:
        if is_a(s3.data) then
          next_rmw.phase := WRITE_REQUEST;
        endif;
      else
      endswitch;
      if next_rmw.phase = READING then
        undefine next_rmw;
        next_rmw.phase := RMW_IDLE;
        next_response := true;
      endif;
    endif;

    -- RMW unit: take a new request
    if update_in.valid then
      assert rmw.phase = RMW_IDLE "second RMW in flight";
      next_rmw.op := update_in.op;
      if update_in.op = WRITE_IF_FREE | update_in.op = WRITE_IF_MATCH then
        next_rmw.data := update_in.data;
      endif;
      if update_in.op = CLEAR_BANK then
        next_rmw.phase := CLEARING;
        next_rmw.word := 0;
      else
        next_rmw.phase := READ_REQUEST;
      endif;
    endif;

    -- Result register: check the order of each queue
    if s3.valid & s3.kind = LOOKUP then
      next_result := s3;
    endif;
    if result.valid then
      alias state: tracking[result.port] do
        switch result.mark
        case FIRST:
          if state = BOTH_SENT then
            state := FIRST_OUT;
          else
            state := FINISHED;
          endif;
        case SECOND:
          assert state = FIRST_OUT "result out of order";
          state := FINISHED;
        else
        endswitch;
      endalias;
    endif;

    -- Top: spend and return credits, send lookups
    for p: Port do
      if credit_out[p] then
        assert credits[p] < QUEUE_DEPTH "credit returned that was never spent";
        credits[p] := credits[p] + 1;
      endif;
      next_input[p] := repeater[p];
      if send[p] then
        credits[p] := credits[p] - 1;
        repeater[p].valid := true;
        repeater[p].mark := PLAIN;
        if marked[p] & tracking[p] = UNMARKED then
          repeater[p].mark := FIRST;
          tracking[p] := FIRST_SENT;
        elsif marked[p] & tracking[p] = FIRST_SENT then
          repeater[p].mark := SECOND;
          tracking[p] := BOTH_SENT;
        endif;
      else
        empty_request(repeater[p]);
      endif;
    endfor;

    -- Top: update port, one request in flight
    if update_response then
      assert update_busy "update response not expected";
      update_busy := false;
    endif;
    undefine update_in;
    update_in.valid := false;
    if choice != 0 then
      update_busy := true;
      update_in.valid := true;
      switch choice
      case 1:
        update_in.op := FIND;
      case 2:
        update_in.op := WRITE_IF_FREE;
        update_in.data := A0;
      case 3:
        update_in.op := WRITE_IF_FREE;
        update_in.data := A1;
      case 4:
        update_in.op := WRITE_IF_MATCH;
        update_in.data := EMPTY;
      case 5:
        update_in.op := WRITE_IF_MATCH;
        update_in.data := A0;
      case 6:
        update_in.op := WRITE_IF_MATCH;
        update_in.data := A1;
      case 7:
        update_in.op := CLEAR_BANK;
      endswitch;
    endif;

    -- Shift the pipeline and the credit pulses
    result := next_result;
    s3 := s2;
    s2 := s1;
    s1 := next_s1;
    input := next_input;
    queues := next_queues;
    memory := next_memory;
    rmw := next_rmw;
    update_response := next_response;
    for p: Port do
      credit_out[p] := granted[p];
    endfor;
  end;
endruleset;

-- Properties

invariant "queues within depth"
  forall p: Port do queues[p].count <= QUEUE_DEPTH endforall;

invariant "credits account for every lookup"
  forall p: Port do
    credits[p]
    + (repeater[p].valid ? 1 : 0)
    + (input[p].valid ? 1 : 0)
    + queues[p].count
    + (credit_out[p] ? 1 : 0)
    = QUEUE_DEPTH
  endforall;

-- Reachability of the interesting cases

cover "lookup granted between RMW read and write"
  rmw.phase = WRITE_REQUEST
  & ((s1.valid & s1.kind = LOOKUP & s1.after_read)
     | (s2.valid & s2.kind = LOOKUP & s2.after_read));

cover "both queues full"
  queues[0].count = QUEUE_DEPTH & queues[1].count = QUEUE_DEPTH;

cover "lookup waits through a clear"
  rmw.phase = CLEARING & rmw.word = CLEAR_WORDS - 1 & age[0] >= CLEAR_WORDS - 1;

cover "bypass while the other queue waits"
  input[0].valid & queues[0].count = 0 & queues[1].count > 0;
