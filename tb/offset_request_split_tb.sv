// Unit bench of the bank choice, token split and waiting rule of offset_request.
`timescale 1ns/1ps

module offset_request_split_tb;
  import chimbote_pkg::*;

  // PARAMETERS
  localparam real HALF_PERIOD_NS = 0.588;
  localparam int REQUEST_LATENCY = 2;  // head register at acceptance, lookup register, request register
  localparam int LANE_DELAY = 5;       // request edge to the base register edge of its lane
  localparam int HISTORY = 8;
  localparam int WAIT_CYCLES = 10;     // nine lookups of the same closed state
  localparam int ACCEPT_LIMIT = 8;
  localparam int RANDOM_TOKENS = 2000; // per rank count
  localparam int REPORTED_FAILURES = 8;

  typedef logic [MAX_RANKS-1:0][BANKS-1:0] pattern_t;
  typedef logic [MAX_RANKS-1:0][BANKS-1:0][3:0] counts_t;
  typedef logic [MAX_RANKS-1:0][DEST_BITS-1:0] ranks_t;
  typedef logic [MAX_RANKS-1:0][1:0] banks_t;

  // A token with the region state that its lookup sees
  typedef struct {
    logic [TOKEN_INDEX_BITS-1:0] index;
    int                          ranks;
    ranks_t                      dest;
    pattern_t                    open;
    counts_t                     count;
  } token_t;

  // Pins and bank lanes of one edge's request register
  typedef struct {
    longint                          edge_number;
    logic [MAX_RANKS-1:0]            rank_valid;
    ranks_t                          rank_dest;
    logic [BANKS-1:0]                bank_valid;
    logic [BANKS-1:0][DEST_BITS-1:0] bank_dest;
  } request_t;

  // DEVICE
  logic                                    clk = 1'b0;
  logic                                    rst = 1'b1;
  logic                                    token_valid = 1'b0;
  logic                                    token_ready;
  logic [TOKEN_INDEX_BITS-1:0]             token_index = '0;
  logic [MAX_RANKS-1:0]                    token_rank_valid = '0;
  logic [MAX_RANKS*DEST_BITS-1:0]          token_rank = '0;
  logic [BANKS-1:0][DESTINATIONS-1:0]      region_available = '0;
  logic [BANKS-1:0][DESTINATIONS-1:0][3:0] region_reserved = '0;
  logic [BANKS-1:0]                        reserve_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]         reserve_dest;
  logic [MAX_RANKS-1:0]                    alloc_req_valid;
  logic [MAX_RANKS*DEST_BITS-1:0]          alloc_req_dest;
  logic [BANKS-1:0]                        lane_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]         lane_dest;
  logic [BANKS-1:0][2:0]                   lane_slot;
  logic [TOKEN_INDEX_BITS-1:0]             lane_index;
  logic                                    decision_hold;
  logic                                    request_busy;

  offset_request u_request (.*);

  always #(HALF_PERIOD_NS) clk = ~clk;

  // BENCH STATE
  longint                                  edge_number = 0;
  logic [BANKS-1:0]                        commit_valid = '0;
  logic [BANKS-1:0][DEST_BITS-1:0]         commit_dest = '0;
  logic [BANKS-1:0]                        history_valid [HISTORY];
  logic [BANKS-1:0][DEST_BITS-1:0]         history_dest [HISTORY];
  logic [BANKS-1:0][2:0]                   history_slot [HISTORY];
  logic [TOKEN_INDEX_BITS-1:0]             history_index [HISTORY][BANKS];
  logic [TOKEN_INDEX_BITS-1:0]             owner [DESTINATIONS];
  request_t                                requests [$];
  longint                                  last_request_edge = 0;
  logic [TOKEN_INDEX_BITS-1:0]             next_index = '0;

  int     tokens = 0;
  int     feasible_tokens = 0;
  int     waiting_tokens = 0;
  int     split_tokens = 0;
  int     failures = 0;
  int     latency_low = 1 << 30;
  int     latency_high = 0;
  string  first_failure = "";

  // Loop bounds held in variables keep Verilator from unrolling loops around the timed tasks
  int     pattern_total;
  int     random_total;

  // FAILURES
  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= REPORTED_FAILURES) $display("- %s", message);
  endfunction

  function automatic string describe(input token_t token);
    return $sformatf("token %0d of %0d ranks, open %h, reserved %h", token.index, token.ranks,
                     token.open, token.count);
  endfunction

  // RULE
  // Hall's condition with per_bank ranks a bank can take: 1 for one edge, 2 for two edges
  function automatic logic fits(input int ranks, input pattern_t open, input int per_bank);
    for (int group = 1; group < (1 << ranks); group++) begin
      logic [BANKS-1:0] reach;
      reach = '0;
      for (int r = 0; r < ranks; r++) begin
        if (group[r]) reach = reach | open[r];
      end
      if (per_bank * $countones(reach) < $countones(group)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each rank in merge order takes its most reserved open region that no earlier rank took
  function automatic logic greedy(input token_t token, output banks_t bank);
    logic [BANKS-1:0] taken;
    taken = '0;
    bank = '0;
    for (int r = 0; r < token.ranks; r++) begin
      int best;
      best = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (token.open[r][b] && !taken[b] && (best < 0 || token.count[r][b] > token.count[r][best])) best = b;
      end
      if (best < 0) return 1'b0;
      taken[best] = 1'b1;
      bank[r] = 2'(best);
    end
    return 1'b1;
  endfunction

  // CLOCK STEP
  // Outputs are read at the falling edge. A reservation seen at request edge e is committed to
  // the model at the falling edge after e + 1, which the device reads as a commit at edge e + 1,
  // since it adds the in-flight reservation itself during the cycle after edge e.
  task automatic cycle();
    int now;
    int back;
    @(negedge clk);
    edge_number++;
    now = int'(edge_number % HISTORY);
    back = int'((edge_number + HISTORY - LANE_DELAY) % HISTORY);

    // Commit
    for (int b = 0; b < BANKS; b++) begin
      if (commit_valid[b]) begin
        region_reserved[b][commit_dest[b]] = region_reserved[b][commit_dest[b]] + 4'd1;
        if (region_reserved[b][commit_dest[b]] >= 4'(SLOTS_PER_REGION)) region_available[b][commit_dest[b]] = 1'b0;
      end
    end
    commit_valid = rst ? '0 : reserve_valid;
    commit_dest = reserve_dest;

    // Lanes of the request five edges back
    for (int b = 0; b < BANKS; b++) begin
      if (lane_valid[b] != history_valid[back][b]) begin
        fail($sformatf("bank %0d lane valid %0d at edge %0d, its request register edge had %0d", b,
                       lane_valid[b], edge_number, history_valid[back][b]));
      end else if (lane_valid[b] && (lane_dest[b] != history_dest[back][b] || lane_slot[b] != history_slot[back][b]
                                     || lane_index != history_index[back][b])) begin
        fail($sformatf("bank %0d lane at edge %0d carries dest %0d slot %0d index %0d, expected dest %0d slot %0d index %0d",
                       b, edge_number, lane_dest[b], lane_slot[b], lane_index, history_dest[back][b],
                       history_slot[back][b], history_index[back][b]));
      end
    end

    // Requests of this edge
    history_valid[now] = reserve_valid;
    history_dest[now] = reserve_dest;
    for (int b = 0; b < BANKS; b++) begin
      history_slot[now][b] = region_reserved[b][reserve_dest[b]][2:0];
      history_index[now][b] = owner[reserve_dest[b]];
      if (reserve_valid[b] && !region_available[b][reserve_dest[b]]) begin
        fail($sformatf("bank %0d reserves dest %0d at edge %0d, a region that is not available", b,
                       reserve_dest[b], edge_number));
      end
    end
    if (|alloc_req_valid || |reserve_valid) begin
      request_t request;
      request.edge_number = edge_number;
      request.rank_valid = alloc_req_valid;
      request.rank_dest = alloc_req_dest;
      request.bank_valid = reserve_valid;
      request.bank_dest = reserve_dest;
      requests.push_back(request);
      last_request_edge = edge_number;
    end
  endtask

  task automatic settle(input longint target);
    while (edge_number < target) cycle();
  endtask

  task automatic reset_device();
    rst = 1'b1;
    token_valid = 1'b0;
    for (int h = 0; h < HISTORY; h++) history_valid[h] = '0;
    repeat (3) cycle();
    requests.delete();
    commit_valid = '0;
    rst = 1'b0;
    for (int attempt = 0; attempt < ACCEPT_LIMIT && !token_ready; attempt++) cycle();
  endtask

  // REGION STATE
  function automatic ranks_t draw_destinations(input int ranks, input logic [DESTINATIONS-1:0] avoid);
    ranks_t dest;
    logic [DESTINATIONS-1:0] used;
    used = avoid;
    for (int r = 0; r < MAX_RANKS; r++) begin
      dest[r] = DEST_BITS'($urandom_range(DESTINATIONS - 1));
      if (r < ranks) begin
        while (used[dest[r]]) dest[r] = DEST_BITS'($urandom_range(DESTINATIONS - 1));
        used[dest[r]] = 1'b1;
      end
    end
    return dest;
  endfunction

  function automatic token_t new_token(input int ranks, input logic [DESTINATIONS-1:0] avoid);
    token_t token;
    token.index = next_index;
    token.ranks = ranks;
    token.dest = draw_destinations(ranks, avoid);
    token.open = '0;
    token.count = '0;
    next_index++;
    return token;
  endfunction

  function automatic logic [DESTINATIONS-1:0] destinations_of(input token_t token);
    logic [DESTINATIONS-1:0] used;
    used = '0;
    for (int r = 0; r < token.ranks; r++) used[token.dest[r]] = 1'b1;
    return used;
  endfunction

  function automatic pattern_t draw_pattern(input int ranks, input logic feasible_only);
    pattern_t open;
    int percent;
    do begin
      percent = 25 * $urandom_range(3, 1);
      open = '0;
      for (int r = 0; r < ranks; r++) begin
        for (int b = 0; b < BANKS; b++) open[r][b] = $urandom_range(99) < percent;
      end
    end while (feasible_only && !fits(ranks, open, 2));
    return open;
  endfunction

  // Low counts make ties frequent. A closed region may hold any count up to a full round.
  function automatic void write_regions(inout token_t token, input pattern_t open, input logic [MAX_RANKS-1:0] keep);
    int top;
    top = $urandom_range(1) ? 7 : 1;
    for (int r = 0; r < token.ranks; r++) begin
      if (!keep[r]) begin
        for (int b = 0; b < BANKS; b++) begin
          region_available[b][token.dest[r]] = open[r][b];
          region_reserved[b][token.dest[r]] = open[r][b] ? 4'($urandom_range(top)) : 4'($urandom_range(SLOTS_PER_REGION));
        end
      end
    end
    for (int r = 0; r < MAX_RANKS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        token.open[r][b] = r < token.ranks ? region_available[b][token.dest[r]] : 1'b0;
        token.count[r][b] = r < token.ranks ? region_reserved[b][token.dest[r]] : 4'd0;
      end
    end
  endfunction

  // OFFER
  task automatic offer(input token_t token, output longint accepted);
    logic taken;
    token_valid = 1'b1;
    token_index = token.index;
    token_rank = token.dest;
    for (int r = 0; r < MAX_RANKS; r++) begin
      token_rank_valid[r] = r < token.ranks;
      if (r < token.ranks) owner[token.dest[r]] = token.index;
    end
    for (int attempt = 0; ; attempt++) begin
      taken = token_ready;
      cycle();
      if (taken) break;
      if (attempt == ACCEPT_LIMIT) begin
        fail($sformatf("%s: not accepted within %0d cycles", describe(token), ACCEPT_LIMIT));
        break;
      end
    end
    accepted = edge_number;
    token_valid = 1'b0;
  endtask

  // TOKEN CHECK
  // Takes the token's requests at its release edge and the edge after from the front of the queue
  function automatic void check_token(input token_t token, input longint release_edge);
    logic [MAX_RANKS-1:0] requested;
    logic [MAX_RANKS-1:0] later;
    banks_t               bank;
    banks_t               expected;
    logic                 distinct;
    logic                 complete;
    string                name;
    name = describe(token);
    distinct = fits(token.ranks, token.open, 1);
    requested = '0;
    later = '0;
    bank = '0;
    complete = 1'b1;

    if (requests.size() == 0 || requests[0].edge_number > release_edge) begin
      fail($sformatf("%s: no request at edge %0d, though its ranks fit the banks over two edges", name, release_edge));
      return;
    end
    if (requests[0].edge_number < release_edge) begin
      fail($sformatf("%s: request at edge %0d, expected first at edge %0d", name, requests[0].edge_number,
                     release_edge));
      return;
    end

    while (requests.size() > 0 && requests[0].edge_number <= release_edge + 1) begin
      request_t request;
      request = requests.pop_front();
      if ($countones(request.rank_valid) != $countones(request.bank_valid)) begin
        fail($sformatf("%s: %0d ranks request at edge %0d on %0d bank lanes", name,
                       $countones(request.rank_valid), request.edge_number, $countones(request.bank_valid)));
      end
      for (int r = 0; r < MAX_RANKS; r++) begin
        if (request.rank_valid[r]) begin
          logic [BANKS-1:0] match;
          for (int b = 0; b < BANKS; b++) match[b] = request.bank_valid[b] && request.bank_dest[b] == token.dest[r];
          if (r >= token.ranks) begin
            fail($sformatf("%s: invalid rank %0d requests at edge %0d", name, r, request.edge_number));
          end else if (requested[r]) begin
            fail($sformatf("%s: rank %0d requests a second time at edge %0d", name, r, request.edge_number));
          end else if (request.rank_dest[r] != token.dest[r]) begin
            fail($sformatf("%s: rank %0d requests dest %0d at edge %0d, its dest is %0d", name, r,
                           request.rank_dest[r], request.edge_number, token.dest[r]));
          end else if ($countones(match) != 1) begin
            fail($sformatf("%s: rank %0d has %0d bank lanes at edge %0d", name, r, $countones(match),
                           request.edge_number));
          end else begin
            for (int b = 0; b < BANKS; b++) if (match[b]) bank[r] = 2'(b);
            requested[r] = 1'b1;
            later[r] = request.edge_number != release_edge;
            if (!token.open[r][bank[r]]) begin
              fail($sformatf("%s: rank %0d takes bank %0d at edge %0d, whose region is closed to it", name, r,
                             bank[r], request.edge_number));
            end
          end
        end
      end
    end

    for (int r = 0; r < token.ranks; r++) begin
      if (!requested[r]) begin
        fail($sformatf("%s: rank %0d did not request by edge %0d", name, r, release_edge + 1));
        complete = 1'b0;
      end
    end
    if (distinct && later != '0) begin
      fail($sformatf("%s: ranks %b request at edge %0d though all ranks can take distinct banks", name, later,
                     release_edge + 1));
    end
    if (distinct && complete && greedy(token, expected)) begin
      for (int r = 0; r < token.ranks; r++) begin
        if (bank[r] != expected[r]) begin
          fail($sformatf("%s: rank %0d takes bank %0d, the greedy choice is bank %0d", name, r, bank[r],
                         expected[r]));
          break;
        end
      end
    end
    if (!distinct) split_tokens++;
  endfunction

  // The last requests are committed before the next token writes its regions. A failed token
  // leaves the device in a state of its own, so it starts again from reset.
  task automatic close_group(input int failures_before);
    if (edge_number <= last_request_edge) cycle();
    if (failures != failures_before) begin
      reset_device();
      return;
    end
    if (requests.size() > 0) begin
      fail($sformatf("request at edge %0d for no token, ranks %b, bank lanes %b", requests[0].edge_number,
                     requests[0].rank_valid, requests[0].bank_valid));
      reset_device();
    end
  endtask

  // TOKEN RUNS
  // A token that has an assignment goes at once
  task automatic run_token(input token_t token);
    longint accepted;
    int     failures_before;
    failures_before = failures;
    tokens++;
    if (!fits(token.ranks, token.open, 2)) begin
      wait_token(token);
      return;
    end
    feasible_tokens++;
    offer(token, accepted);
    settle(accepted + REQUEST_LATENCY + 1);
    if (requests.size() > 0) begin
      int latency;
      latency = int'(requests[0].edge_number - accepted);
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end
    check_token(token, accepted + REQUEST_LATENCY);
    close_group(failures_before);
  endtask

  // A token without an assignment waits with a second token parked behind it. The second has
  // destinations of its own, so neither token's commits touch the other's regions.
  task automatic wait_token(input token_t token);
    token_t second;
    longint accepted;
    longint second_accepted;
    longint changed;
    int     failures_before;
    failures_before = failures;
    waiting_tokens++;
    offer(token, accepted);

    second = new_token($urandom_range(MAX_RANKS, 1), destinations_of(token));
    write_regions(second, draw_pattern(second.ranks, 1'b1), '0);
    tokens++;
    feasible_tokens++;
    offer(second, second_accepted);

    settle(accepted + WAIT_CYCLES);
    if (requests.size() > 0) begin
      fail($sformatf("%s: request at edge %0d while no assignment exists", describe(token),
                     requests[0].edge_number));
    end
    if (token_ready) begin
      fail($sformatf("%s: token_ready still high at edge %0d with a second token offered", describe(token),
                     edge_number));
    end
    if (failures != failures_before) begin
      close_group(failures_before);
      return;
    end

    // Open the regions
    write_regions(token, draw_pattern(token.ranks, 1'b1), '0);
    changed = edge_number;
    settle(changed + 2 * REQUEST_LATENCY + 1);
    check_token(token, changed + REQUEST_LATENCY);
    if (failures == failures_before) check_token(second, changed + 2 * REQUEST_LATENCY);
    close_group(failures_before);
  endtask

  // SEQUENCE
  initial begin
    token_t token;
    pattern_total = 1 << (MAX_RANKS * BANKS);
    random_total = RANDOM_TOKENS;
    reset_device();

    // Every availability pattern of four ranks
    for (int pattern = 0; pattern < pattern_total; pattern++) begin
      token = new_token(MAX_RANKS, '0);
      write_regions(token, pattern_t'(pattern), '0);
      run_token(token);
    end

    // Random patterns of one to three ranks, some regions kept with their committed counts
    for (int ranks = 1; ranks < MAX_RANKS; ranks++) begin
      for (int step = 0; step < random_total; step++) begin
        logic [MAX_RANKS-1:0] keep;
        token = new_token(ranks, '0);
        for (int r = 0; r < MAX_RANKS; r++) keep[r] = $urandom_range(3) == 0;
        write_regions(token, draw_pattern(ranks, 1'b0), keep);
        run_token(token);
      end
    end

    // VERDICT
    $display("split check: %0d tokens, %0d feasible, %0d infeasible, %0d split, %0d failures, first request %s edges after acceptance",
             tokens, feasible_tokens, waiting_tokens, split_tokens, failures,
             latency_low == latency_high ? $sformatf("%0d", latency_low) : $sformatf("%0d to %0d", latency_low, latency_high));
    if (failures == 0 && latency_low == REQUEST_LATENCY && latency_high == REQUEST_LATENCY) begin
      $display("SPLIT CHECK PASS");
    end else if (failures == 0) begin
      $display("SPLIT CHECK FAIL: first request %0d to %0d edges after acceptance, expected %0d", latency_low,
               latency_high, REQUEST_LATENCY);
    end else begin
      $display("SPLIT CHECK FAIL: %s", first_failure);
    end
    $finish;
  end

endmodule
