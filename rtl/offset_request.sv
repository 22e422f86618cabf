// Bank choice, slot reservation and offset request of one token, with the in-flight table.
module offset_request
  import chimbote_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,

  // TOKENS FROM THE MERGE
  input  logic                                           token_valid,
  output logic                                           token_ready,
  input  logic [TOKEN_INDEX_BITS-1:0]                    token_index,
  input  logic [MAX_RANKS-1:0]                           token_rank_valid,
  input  logic [MAX_RANKS*DEST_BITS-1:0]                 token_rank,

  // REGION STATE
  input  logic [BANKS-1:0][DESTINATIONS-1:0]             region_available,
  input  logic [BANKS-1:0][DESTINATIONS-1:0][3:0]        region_reserved,
  output logic [BANKS-1:0]                               reserve_valid,
  output logic [BANKS-1:0][DEST_BITS-1:0]                reserve_dest,

  // OFFSET REQUEST PINS
  output logic [MAX_RANKS-1:0]                           alloc_req_valid,
  output logic [MAX_RANKS*DEST_BITS-1:0]                 alloc_req_dest,

  // LANES AT THE BASE REGISTER EDGE
  output logic [BANKS-1:0]                               lane_valid,
  output logic [BANKS-1:0][DEST_BITS-1:0]                lane_dest,
  output logic [BANKS-1:0][2:0]                          lane_slot,
  output logic [TOKEN_INDEX_BITS-1:0]                    lane_index,

  output logic                                           decision_hold,
  output logic                                           request_busy
);

  localparam int PERMUTATIONS = 24;
  localparam int PAIRS = 6;
  localparam int STAGES = 5;
  localparam int SUBSETS = 16;
  localparam int CANDIDATES = 10;

  typedef logic [PERMUTATIONS-1:0][MAX_RANKS-1:0][1:0] permutation_table_t;

  // Bank of rank r in permutation p, permutations in lexicographic order
  function automatic permutation_table_t build_permutations();
    permutation_table_t table_value;
    for (int p = 0; p < PERMUTATIONS; p++) begin
      logic [3:0] used;
      int         digit [MAX_RANKS];
      used = '0;
      digit[0] = p / 6;
      digit[1] = (p % 6) / 2;
      digit[2] = p % 2;
      digit[3] = 0;
      for (int r = 0; r < MAX_RANKS; r++) begin
        int skip;
        skip = digit[r];
        for (int b = 0; b < BANKS; b++) begin
          if (!used[b]) begin
            if (skip == 0) begin
              table_value[p][r] = 2'(b);
              used[b] = 1'b1;
              skip = -1;
            end else begin
              skip = skip - 1;
            end
          end
        end
      end
    end
    return table_value;
  endfunction

  localparam permutation_table_t PERMUTATION = build_permutations();

  // Position of the bank pair (low, high) in the preference bits
  function automatic int pair_index(int low, int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  // Ranks set aside by candidate c: single ranks from the last, then pairs from the latest
  function automatic logic [MAX_RANKS-1:0] candidate_ranks(int c);
    logic [CANDIDATES-1:0][MAX_RANKS-1:0] table_value;
    table_value = {4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100,
                   4'b0001, 4'b0010, 4'b0100, 4'b1000};
    return table_value[c];
  endfunction

  // Bank c is held by rank r or an earlier rank of permutation p
  function automatic logic taken_before(int p, int r, int c);
    logic taken;
    taken = 1'b0;
    for (int earlier = 0; earlier <= r; earlier++) begin
      taken = taken | (int'(PERMUTATION[p][earlier]) == c);
    end
    return taken;
  endfunction

  // HEAD AND SKID ENTRY
  logic                                   head_valid;
  logic [TOKEN_INDEX_BITS-1:0]            head_index;
  logic [MAX_RANKS-1:0]                   head_rank_valid;
  logic [MAX_RANKS-1:0][DEST_BITS-1:0]    head_rank;
  logic                                   skid_valid;
  logic [TOKEN_INDEX_BITS-1:0]            skid_index;
  logic [MAX_RANKS-1:0]                   skid_rank_valid;
  logic [MAX_RANKS-1:0][DEST_BITS-1:0]    skid_rank;
  logic                                   accept;
  logic                                   head_free;
  logic                                   skid_valid_next;
  logic                                   release_head;

  // LOOKUP
  logic                                   lookup_valid;
  logic [MAX_RANKS-1:0][BANKS-1:0]        found_available;
  logic [MAX_RANKS-1:0][BANKS-1:0][2:0]   found_count;
  logic [MAX_RANKS-1:0][PAIRS-1:0]        found_prefer;
  logic [MAX_RANKS-1:0][BANKS-1:0]        lookup_available;
  logic [MAX_RANKS-1:0][BANKS-1:0][2:0]   lookup_count;
  logic [MAX_RANKS-1:0][PAIRS-1:0]        lookup_prefer;

  // CHOICE
  logic [MAX_RANKS-1:0][BANKS-1:0][BANKS-1:0] preference;
  logic [PERMUTATIONS-1:0]                permutation_valid;
  logic [PERMUTATIONS-1:0]                permutation_greedy;
  logic [PERMUTATIONS-1:0]                first_valid;
  logic [PERMUTATIONS-1:0]                first_greedy;
  logic [PERMUTATIONS-1:0]                selected;
  logic                                   any_valid;
  logic                                   any_greedy;

  // SPLIT TOKEN
  logic [SUBSETS-1:0]                     subset_fits;
  logic [CANDIDATES-1:0]                  candidate_fits;
  logic [CANDIDATES-1:0]                  first_candidate;
  logic [MAX_RANKS-1:0]                   later_rank;
  logic [MAX_RANKS-1:0]                   front_rank_valid;
  logic [PERMUTATIONS-1:0]                front_valid;
  logic [PERMUTATIONS-1:0]                first_front;
  logic [MAX_RANKS-1:0][BANKS-1:0]        later_choice;
  logic [BANKS-1:0][2:0]                  later_slot;
  logic                                   split;
  logic [MAX_RANKS-1:0]                   released_rank_valid;
  logic                                   remainder_valid;
  logic [MAX_RANKS-1:0][BANKS-1:0]        remainder_choice;
  logic [BANKS-1:0][2:0]                  remainder_slot;
  logic [BANKS-1:0]                       remainder_bank;
  logic [BANKS-1:0][DEST_BITS-1:0]        remainder_dest;
  logic [MAX_RANKS-1:0][BANKS-1:0]        choice;
  logic [BANKS-1:0]                       chosen_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]        chosen_dest;
  logic [BANKS-1:0][2:0]                  chosen_slot;

  // IN-FLIGHT TABLE
  logic [BANKS-1:0]                       request_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]        request_dest;
  logic [BANKS-1:0][2:0]                  request_slot;
  logic [TOKEN_INDEX_BITS-1:0]            request_index;
  logic [STAGES-1:0][BANKS-1:0]           flight_valid;
  logic [STAGES-1:0][BANKS-1:0][DEST_BITS-1:0] flight_dest;
  logic [STAGES-1:0][BANKS-1:0][2:0]      flight_slot;
  logic [STAGES-1:0][TOKEN_INDEX_BITS-1:0] flight_index;

  // HEAD AND SKID ENTRY
  // token_ready comes straight from a flop. It is high exactly when the skid entry is empty,
  // so a token offered while the head still waits for its banks is parked there.
  assign accept = token_valid & token_ready;
  assign head_free = ~head_valid | release_head;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_index <= '0;
      head_rank_valid <= '0;
      head_rank <= '0;
    end else if (head_free) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        head_index <= skid_index;
        head_rank_valid <= skid_rank_valid;
        head_rank <= skid_rank;
      end else begin
        head_valid <= accept;
        head_index <= token_index;
        head_rank_valid <= token_rank_valid;
        head_rank <= token_rank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_index <= '0;
      skid_rank_valid <= '0;
      skid_rank <= '0;
      token_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      token_ready <= ~skid_valid_next;
      if (accept && !head_free) begin
        skid_index <= token_index;
        skid_rank_valid <= token_rank_valid;
        skid_rank <= token_rank;
      end
    end
  end

  // LOOKUP
  // The four regions of every rank are read from the region state, with the reservation of
  // the previous token added, since that one is committed only at the end of this cycle, and
  // those of set-aside ranks, which request only at the end of this cycle.
  always_comb begin
    for (int r = 0; r < MAX_RANKS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic       bump;
        logic [2:0] count;
        count = region_reserved[b][head_rank[r]][2:0];
        bump = (reserve_valid[b] & (reserve_dest[b] == head_rank[r]))
             | (remainder_valid & remainder_bank[b] & (remainder_dest[b] == head_rank[r]));
        found_count[r][b] = count + 3'(bump);
        found_available[r][b] = region_available[b][head_rank[r]] & ~(bump & (count == 3'd7));
      end
      for (int low = 0; low < BANKS - 1; low++) begin
        for (int high = low + 1; high < BANKS; high++) begin
          found_prefer[r][pair_index(low, high)] = found_count[r][low] >= found_count[r][high];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_available <= '0;
      lookup_count <= '0;
      lookup_prefer <= '0;
    end else begin
      lookup_valid <= head_valid & ~release_head;
      lookup_available <= found_available;
      lookup_count <= found_count;
      lookup_prefer <= found_prefer;
    end
  end

  // CHOICE
  // Every assignment of ranks to distinct banks is checked at once. The greedy one gives each
  // rank in merge order its most reserved free region (ties to the lower bank) that no earlier
  // rank took. When that leaves a rank without a bank, the first assignment that fits is taken,
  // and when none exists the token may be split below.

  // Bank b preferred over bank c by rank r
  always_comb begin
    for (int r = 0; r < MAX_RANKS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < BANKS; c++) begin
          if (b < c) begin
            preference[r][b][c] = lookup_prefer[r][pair_index(b, c)];
          end else if (b > c) begin
            preference[r][b][c] = ~lookup_prefer[r][pair_index(c, b)];
          end else begin
            preference[r][b][c] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PERMUTATIONS; p++) begin
      permutation_valid[p] = 1'b1;
      permutation_greedy[p] = 1'b1;
      for (int r = 0; r < MAX_RANKS; r++) begin
        permutation_valid[p] = permutation_valid[p]
                             & (~head_rank_valid[r] | lookup_available[r][PERMUTATION[p][r]]);
        for (int c = 0; c < BANKS; c++) begin
          if (!taken_before(p, r, c)) begin
            permutation_greedy[p] = permutation_greedy[p]
                                  & (~head_rank_valid[r]
                                     | ~lookup_available[r][c]
                                     | preference[r][PERMUTATION[p][r]][c]);
          end
        end
      end
    end
  end

  always_comb begin
    logic seen_valid;
    logic seen_greedy;
    seen_valid = 1'b0;
    seen_greedy = 1'b0;
    for (int p = 0; p < PERMUTATIONS; p++) begin
      first_valid[p] = permutation_valid[p] & ~seen_valid;
      first_greedy[p] = permutation_valid[p] & permutation_greedy[p] & ~seen_greedy;
      seen_valid = seen_valid | permutation_valid[p];
      seen_greedy = seen_greedy | (permutation_valid[p] & permutation_greedy[p]);
    end
    any_valid = seen_valid;
    any_greedy = seen_greedy;
  end

  // SPLIT TOKEN
  // When the ranks cannot all take distinct banks, one or two of them are set aside and
  // request at the next edge, which a port never uses for a request, so that every bank takes
  // up to two descriptors of the token. Both groups need distinct banks of their own. With at
  // most four ranks such a split exists whenever no three ranks share a single open bank, and
  // one that sets aside at most two ranks is then always among the candidates.

  // Hall's condition for every group of ranks; a group with an invalid rank is not a constraint
  always_comb begin
    for (int group = 1; group < SUBSETS; group++) begin
      logic [BANKS-1:0] reach;
      logic             invalid;
      reach = '0;
      invalid = 1'b0;
      for (int r = 0; r < MAX_RANKS; r++) begin
        if (group[r]) begin
          reach = reach | lookup_available[r];
          invalid = invalid | ~head_rank_valid[r];
        end
      end
      subset_fits[group] = invalid | ($countones(reach) >= $countones(group));
    end
    subset_fits[0] = 1'b1;
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [MAX_RANKS-1:0] later;
      logic                 fits;
      later = candidate_ranks(c);
      fits = ((later & ~head_rank_valid) == '0) & ((head_rank_valid & ~later) != '0);
      for (int group = 1; group < SUBSETS; group++) begin
        if ((4'(group) & ~later) == '0 || (4'(group) & later) == '0) begin
          fits = fits & subset_fits[group];
        end
      end
      candidate_fits[c] = fits;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    later_rank = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      first_candidate[c] = candidate_fits[c] & ~seen;
      seen = seen | candidate_fits[c];
      later_rank = later_rank | ({MAX_RANKS{first_candidate[c]}} & candidate_ranks(c));
    end
    split = ~any_valid & seen;
  end

  assign front_rank_valid = head_rank_valid & ~later_rank;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PERMUTATIONS; p++) begin
      front_valid[p] = 1'b1;
      for (int r = 0; r < MAX_RANKS; r++) begin
        front_valid[p] = front_valid[p]
                       & (~front_rank_valid[r] | lookup_available[r][PERMUTATION[p][r]]);
      end
      first_front[p] = front_valid[p] & ~seen;
      seen = seen | front_valid[p];
    end
  end

  // Set-aside banks
  // The earlier of two set-aside ranks keeps off the bank that is the later one's only choice.
  // Each takes the lowest bank left to it, even one that a rank of the front took, since its
  // descriptor lands one cycle after theirs.
  always_comb begin
    logic [BANKS-1:0] reserved_for_later;
    logic [BANKS-1:0] taken;
    reserved_for_later = '0;
    for (int r = 0; r < MAX_RANKS; r++) begin
      if (later_rank[r] && $countones(lookup_available[r]) == 1) begin
        reserved_for_later = lookup_available[r];
      end
    end
    taken = '0;
    later_choice = '0;
    for (int r = 0; r < MAX_RANKS; r++) begin
      logic [BANKS-1:0] open;
      logic             first_of_two;
      first_of_two = 1'b0;
      for (int other = r + 1; other < MAX_RANKS; other++) begin
        first_of_two = first_of_two | later_rank[other];
      end
      open = lookup_available[r] & ~taken;
      if (first_of_two && (open & ~reserved_for_later) != '0) begin
        open = open & ~reserved_for_later;
      end
      for (int b = 0; b < BANKS; b++) begin
        logic lower_open;
        lower_open = 1'b0;
        for (int lower = 0; lower < b; lower++) begin
          lower_open = lower_open | open[lower];
        end
        later_choice[r][b] = later_rank[r] & open[b] & ~lower_open;
      end
      taken = taken | later_choice[r];
    end
    for (int b = 0; b < BANKS; b++) begin
      later_slot[b] = '0;
      for (int r = 0; r < MAX_RANKS; r++) begin
        later_slot[b] = later_slot[b] | ({3{later_choice[r][b]}} & lookup_count[r][b]);
      end
    end
  end

  assign selected = any_greedy ? first_greedy : (any_valid ? first_valid : first_front);
  assign released_rank_valid = split ? front_rank_valid : head_rank_valid;
  assign release_head = lookup_valid & (any_valid | split);

  always_comb begin
    for (int r = 0; r < MAX_RANKS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        choice[r][b] = 1'b0;
        for (int p = 0; p < PERMUTATIONS; p++) begin
          if (int'(PERMUTATION[p][r]) == b) begin
            choice[r][b] = choice[r][b] | selected[p];
          end
        end
        choice[r][b] = choice[r][b] & released_rank_valid[r];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      chosen_valid[b] = 1'b0;
      chosen_dest[b] = '0;
      chosen_slot[b] = '0;
      for (int r = 0; r < MAX_RANKS; r++) begin
        chosen_valid[b] = chosen_valid[b] | choice[r][b];
        chosen_dest[b] = chosen_dest[b] | ({DEST_BITS{choice[r][b]}} & head_rank[r]);
        chosen_slot[b] = chosen_slot[b] | ({3{choice[r][b]}} & lookup_count[r][b]);
      end
    end
  end

  // Set-aside ranks
  always_ff @(posedge clk) begin
    if (rst) begin
      remainder_valid <= 1'b0;
      remainder_choice <= '0;
      remainder_slot <= '0;
    end else begin
      remainder_valid <= release_head & split;
      if (release_head && split) begin
        remainder_choice <= later_choice;
        remainder_slot <= later_slot;
      end
    end
  end

  // The request register still holds the token's index and every rank's destination
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      remainder_bank[b] = 1'b0;
      remainder_dest[b] = '0;
      for (int r = 0; r < MAX_RANKS; r++) begin
        remainder_bank[b] = remainder_bank[b] | remainder_choice[r][b];
        remainder_dest[b] = remainder_dest[b]
                          | ({DEST_BITS{remainder_choice[r][b]}} & alloc_req_dest[DEST_BITS*r +: DEST_BITS]);
      end
    end
  end

  // A send decision waits one cycle while set-aside ranks are still to request, because they
  // looked their regions up before an expiry on this tick became visible.
  assign decision_hold = remainder_valid;

  // REQUEST REGISTER
  // Edge 0 of the offset latency. The pins carry the ranks in merge order; the bank of each
  // lane stays in the in-flight table.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_req_valid <= '0;
      alloc_req_dest <= '0;
      request_valid <= '0;
      request_dest <= '0;
      request_slot <= '0;
      request_index <= '0;
    end else if (remainder_valid) begin
      for (int r = 0; r < MAX_RANKS; r++) begin
        alloc_req_valid[r] <= |remainder_choice[r];
      end
      request_valid <= remainder_bank;
      request_dest <= remainder_dest;
      request_slot <= remainder_slot;
    end else begin
      alloc_req_valid <= release_head ? released_rank_valid : '0;
      alloc_req_dest <= head_rank;
      request_valid <= release_head ? chosen_valid : '0;
      request_dest <= chosen_dest;
      request_slot <= chosen_slot;
      request_index <= head_index;
    end
  end

  // The reservation is committed to the region state at edge 1
  assign reserve_valid = request_valid;
  assign reserve_dest = request_dest;

  // IN-FLIGHT TABLE
  // Stage s holds the request issued s + 1 edges earlier; the last stage lines up with the
  // base and prefix input registers at edge 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_dest <= '0;
      flight_slot <= '0;
      flight_index <= '0;
    end else begin
      flight_valid[0] <= request_valid;
      flight_dest[0] <= request_dest;
      flight_slot[0] <= request_slot;
      flight_index[0] <= request_index;
      for (int s = 1; s < STAGES; s++) begin
        flight_valid[s] <= flight_valid[s-1];
        flight_dest[s] <= flight_dest[s-1];
        flight_slot[s] <= flight_slot[s-1];
        flight_index[s] <= flight_index[s-1];
      end
    end
  end

  assign lane_valid = flight_valid[STAGES-1];
  assign lane_dest = flight_dest[STAGES-1];
  assign lane_slot = flight_slot[STAGES-1];
  assign lane_index = flight_index[STAGES-1];

  assign request_busy = head_valid | skid_valid | remainder_valid | (|request_valid) | (|flight_valid);

endmodule
