`timescale 1ns/1ps

module chimbote_a2a_tb;

  // PARAMETERS

  localparam int PORTS = 8;
  localparam int DESTINATIONS = 32;
  localparam int CONTEXTS = 64;
  localparam int ROWS = 64;
  localparam int MAX_RANKS = 4;
  localparam int MAX_RECORDS = 100000;
  localparam int MAX_VERSIONS = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_SETTLE_CYCLES = 16;  // core reset has reached every port register
  localparam int SWEEP_CYCLES = 64;         // one counter row cleared per cycle after core reset
  localparam int REGISTER_SETTLE_CYCLES = 4; // reg_clk edges from a reset to a low reg_ack
  localparam int ACCESS_LIMIT = 100;        // reg_clk cycles for an ordinary access
  localparam int COMMAND_LIMIT = 3000;      // reg_clk cycles for a context command
  localparam int FIRST_RECORD_LIMIT = 128;  // clk cycles from core reset release to a record
  localparam int REGISTER_RESET_CYCLES = 16;
  localparam int RESET_MINIMUM_CYCLES = 16;  // shortest legal rst_n pulse in clk cycles
  localparam int ROOT_WAKE_CYCLES = 5;      // wait of a record that wakes the closed root gate
  localparam int PARTITION_WAKE_CYCLES = 3; // wait of a record that wakes only its partition's gate
  localparam int TIMEOUT_RESET = 256;
  localparam int TIMEOUT_FLOOR = 128;
  localparam int TIMEOUT_SLACK = 64;
  localparam int AGE_TICK = 8;              // cycles per tick of a region's age (TIMEOUT bits 2..0 unused)
  localparam int ACCEPT_TO_RESERVE = 9;     // accepting edge to the reservation's region state edge
  localparam int EXPIRY_TO_TAKE = 5;        // expiry tick edge to the edge that takes the beat
  localparam int GATE_REOPEN = 1;           // edge lost by a record taken on its partition gate's last edge
  localparam int ISOLATED_EARLIEST = ACCEPT_TO_RESERVE + 1 + EXPIRY_TO_TAKE;
  localparam int ISOLATED_LATEST = ACCEPT_TO_RESERVE + AGE_TICK + EXPIRY_TO_TAKE + GATE_REOPEN;
  localparam int ISOLATED_SPAN = ISOLATED_LATEST - ISOLATED_EARLIEST + 1;
  localparam int ISOLATED_STEPS = 12;       // records per port and chain sweep
  localparam int LONE_BOUND_MARGIN = 286;   // latest tx_valid of a lone descriptor past the whole ticks of TIMEOUT
  localparam real REGISTER_PERIOD_NS = 10.0;
  localparam real EDGE_LEAD_NS = 0.02;      // a reset input falling this long before a clock edge

  // REGISTER MAP

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ACTIVE_CONTEXT = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTEXT_RESET = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDRESS_COUNTER = 16'h1000;
  localparam logic [15:0] ADDRESS_PORT_STATUS = 16'h4000;
  localparam logic [15:0] ADDRESS_TABLE = 16'h8000;
  localparam logic [15:0] ADDRESS_BROADCAST = 16'h8800;
  localparam logic [31:0] ID_VALUE = 32'hC4A2_0020;

  localparam int STATUS_TOKENS = 0;
  localparam int STATUS_DESCRIPTORS = 1;
  localparam int STATUS_BEATS = 2;
  localparam int STATUS_EXCESS_RANK = 3;
  localparam int STATUS_UNMAPPED_EXPERT = 4;
  localparam int STATUS_EMPTY_TOKEN = 5;
  localparam int STATUS_PORT_STATE = 6;

  typedef enum int {OFFER_NONE, OFFER_CONTINUOUS, OFFER_ONE, OFFER_SCRIPT} offer_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  typedef enum int {PATTERN_RANDOM, PATTERN_FOUR, PATTERN_AVOID, PATTERN_RACE, PATTERN_ERRORS, PATTERN_ROW,
                    PATTERN_EXPERT} pattern_t;
  typedef enum int {TABLE_RANDOM, TABLE_SINGLE, TABLE_FOUR, TABLE_ERRORS, TABLE_ROW_RANK, TABLE_EXPERT_RANK} table_kind_t;
  typedef enum int {ACK_NONE, ACK_CONTEXT_COMMAND, ACK_RACE_WRITE} ack_action_t;
  typedef enum int {FALL_MID_CYCLE, FALL_BEFORE_CLK, FALL_BEFORE_REG_CLK} reset_fall_t;

  // SIGNALS

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready;
  logic [PORTS-1:0][63:0] rx_data;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_ready;
  logic [PORTS-1:0][255:0] tx_data;
  logic [PORTS-1:0][3:0] tx_count;
  logic [PORTS-1:0][4:0] tx_dest;
  logic [PORTS-1:0][5:0] tx_context;

  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // DESIGN

  chimbote_a2a dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx0_valid    (rx_valid[0]),
    .rx0_ready    (rx_ready[0]),
    .rx0_data     (rx_data[0]),
    .tx0_valid    (tx_valid[0]),
    .tx0_ready    (tx_ready[0]),
    .tx0_data     (tx_data[0]),
    .tx0_count    (tx_count[0]),
    .tx0_dest     (tx_dest[0]),
    .tx0_context  (tx_context[0]),
    .rx1_valid    (rx_valid[1]),
    .rx1_ready    (rx_ready[1]),
    .rx1_data     (rx_data[1]),
    .tx1_valid    (tx_valid[1]),
    .tx1_ready    (tx_ready[1]),
    .tx1_data     (tx_data[1]),
    .tx1_count    (tx_count[1]),
    .tx1_dest     (tx_dest[1]),
    .tx1_context  (tx_context[1]),
    .rx2_valid    (rx_valid[2]),
    .rx2_ready    (rx_ready[2]),
    .rx2_data     (rx_data[2]),
    .tx2_valid    (tx_valid[2]),
    .tx2_ready    (tx_ready[2]),
    .tx2_data     (tx_data[2]),
    .tx2_count    (tx_count[2]),
    .tx2_dest     (tx_dest[2]),
    .tx2_context  (tx_context[2]),
    .rx3_valid    (rx_valid[3]),
    .rx3_ready    (rx_ready[3]),
    .rx3_data     (rx_data[3]),
    .tx3_valid    (tx_valid[3]),
    .tx3_ready    (tx_ready[3]),
    .tx3_data     (tx_data[3]),
    .tx3_count    (tx_count[3]),
    .tx3_dest     (tx_dest[3]),
    .tx3_context  (tx_context[3]),
    .rx4_valid    (rx_valid[4]),
    .rx4_ready    (rx_ready[4]),
    .rx4_data     (rx_data[4]),
    .tx4_valid    (tx_valid[4]),
    .tx4_ready    (tx_ready[4]),
    .tx4_data     (tx_data[4]),
    .tx4_count    (tx_count[4]),
    .tx4_dest     (tx_dest[4]),
    .tx4_context  (tx_context[4]),
    .rx5_valid    (rx_valid[5]),
    .rx5_ready    (rx_ready[5]),
    .rx5_data     (rx_data[5]),
    .tx5_valid    (tx_valid[5]),
    .tx5_ready    (tx_ready[5]),
    .tx5_data     (tx_data[5]),
    .tx5_count    (tx_count[5]),
    .tx5_dest     (tx_dest[5]),
    .tx5_context  (tx_context[5]),
    .rx6_valid    (rx_valid[6]),
    .rx6_ready    (rx_ready[6]),
    .rx6_data     (rx_data[6]),
    .tx6_valid    (tx_valid[6]),
    .tx6_ready    (tx_ready[6]),
    .tx6_data     (tx_data[6]),
    .tx6_count    (tx_count[6]),
    .tx6_dest     (tx_dest[6]),
    .tx6_context  (tx_context[6]),
    .rx7_valid    (rx_valid[7]),
    .rx7_ready    (rx_ready[7]),
    .rx7_data     (rx_data[7]),
    .tx7_valid    (tx_valid[7]),
    .tx7_ready    (tx_ready[7]),
    .tx7_data     (tx_data[7]),
    .tx7_count    (tx_count[7]),
    .tx7_dest     (tx_dest[7]),
    .tx7_context  (tx_context[7]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // CLOCKS

  real period_ns;
  real half_period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns) clk = ~clk;
    end
  end

  // An odd picosecond phase keeps reg_clk edges off every clk edge
  initial begin
    reg_clk = 1'b0;
    #3.141;
    forever begin
      #(REGISTER_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Loop bounds held in variables keep Verilator from unrolling loops around inlined tasks
  int port_total;
  int row_total;
  int context_total;
  int seed;

  // ERROR REPORTING

  int errors;
  int cycle;
  string test_name;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish(0);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    end
  endfunction

  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // TABLE MODEL

  logic [27:0] table_rows [PORTS][ROWS];
  int single_rank;
  int four_ranks [4];

  function automatic logic [6:0] entry(input bit valid, input int rank);
    return {valid, 6'(rank)};
  endfunction

  function automatic logic [27:0] uniform_row(input int rank);
    return {entry(1, rank), entry(1, rank), entry(1, rank), entry(1, rank)};
  endfunction

  // Entry j of the row names rank 4 x row + j + shift, so with no shift expert x maps to rank x
  function automatic logic [27:0] expert_row(input int row_number, input int shift);
    logic [27:0] row;
    for (int j = 0; j < 4; j++) begin
      row[7*j +: 7] = entry(1, (4 * row_number + j + shift) % DESTINATIONS);
    end
    return row;
  endfunction

  function automatic logic [27:0] random_row(input int first_rank, input int rank_span);
    logic [27:0] row;
    for (int j = 0; j < 4; j++) begin
      row[7*j +: 7] = entry(1, first_rank + $urandom_range(rank_span - 1));
    end
    return row;
  endfunction

  // Error tables: rows 0-7 invalid, rows 8-15 ranks without a destination, the rest mixed
  function automatic logic [27:0] error_row(input int row_number);
    logic [27:0] row;
    int kind;
    for (int j = 0; j < 4; j++) begin
      kind = $urandom_range(9);
      if (row_number < 8 || (row_number >= 16 && kind == 0)) begin
        row[7*j +: 7] = entry(0, $urandom_range(63));
      end else if (row_number < 16 || kind == 1) begin
        row[7*j +: 7] = entry(1, DESTINATIONS + $urandom_range(63 - DESTINATIONS));
      end else begin
        row[7*j +: 7] = entry(1, $urandom_range(DESTINATIONS - 1));
      end
    end
    return row;
  endfunction

  function automatic logic [27:0] table_row_of(input table_kind_t kind, input int row_number);
    case (kind)
      TABLE_SINGLE: return uniform_row(single_rank);
      TABLE_FOUR: return {entry(1, four_ranks[3]), entry(1, four_ranks[2]), entry(1, four_ranks[1]),
                          entry(1, four_ranks[0])};
      TABLE_ERRORS: return error_row(row_number);
      TABLE_ROW_RANK: return (row_number < DESTINATIONS) ? uniform_row(row_number)
                                                         : random_row(0, DESTINATIONS);
      TABLE_EXPERT_RANK: return (row_number < DESTINATIONS / 4) ? expert_row(row_number, 0)
                                                                : random_row(0, DESTINATIONS);
      default: return random_row(0, DESTINATIONS);
    endcase
  endfunction

  // Ranks of one record: expert order, duplicates merged, first four distinct kept
  function automatic void merge_ranks(input int port, input logic [63:0] experts,
                                      input int override_row, input logic [27:0] override_value,
                                      output int count, output logic [3:0][4:0] ranks,
                                      output int unmapped, output bit excess);
    logic [7:0] expert;
    logic [27:0] row;
    logic [6:0] table_entry;
    bit seen;
    count = 0;
    ranks = '0;
    unmapped = 0;
    excess = 1'b0;
    for (int i = 0; i < 8; i++) begin
      expert = experts[8*i +: 8];
      row = (int'(expert[7:2]) == override_row) ? override_value : table_rows[port][expert[7:2]];
      table_entry = row[7*expert[1:0] +: 7];
      if (!table_entry[6] || table_entry[5:0] >= DESTINATIONS) begin
        unmapped++;
      end else begin
        seen = 1'b0;
        for (int k = 0; k < count; k++) begin
          if (ranks[k] == table_entry[4:0]) begin
            seen = 1'b1;
          end
        end
        if (!seen && count < MAX_RANKS) begin
          ranks[count] = table_entry[4:0];
          count++;
        end else if (!seen) begin
          excess = 1'b1;
        end
      end
    end
  endfunction

  // RECORD PATTERNS

  pattern_t pattern [PORTS];
  int pattern_row [PORTS];
  logic [7:0] pattern_expert [PORTS];
  int avoid_row_first;
  int avoid_row_second;

  function automatic logic [7:0] avoiding_expert();
    logic [7:0] expert;
    do begin
      expert = 8'($urandom_range(255));
    end while (int'(expert[7:2]) == avoid_row_first || int'(expert[7:2]) == avoid_row_second);
    return expert;
  endfunction

  function automatic logic [63:0] row_record(input int row_number);
    logic [63:0] experts;
    for (int i = 0; i < 8; i++) begin
      experts[8*i +: 8] = {6'(row_number), 2'($urandom_range(3))};
    end
    return experts;
  endfunction

  function automatic logic [63:0] make_record(input int port);
    logic [63:0] experts;
    int kind;
    logic [7:0] pick [2];
    kind = $urandom_range(9);
    pick[0] = 8'($urandom_range(255));
    pick[1] = 8'($urandom_range(255));
    for (int i = 0; i < 8; i++) begin
      case (pattern[port])
        PATTERN_FOUR: experts[8*i +: 8] = {6'($urandom_range(63)), 2'(i)};
        PATTERN_ROW: experts[8*i +: 8] = {6'(pattern_row[port]), 2'($urandom_range(3))};
        PATTERN_EXPERT: experts[8*i +: 8] = pattern_expert[port];
        PATTERN_AVOID: experts[8*i +: 8] = avoiding_expert();
        PATTERN_RACE: experts[8*i +: 8] = (kind < 5) ? {6'(pattern_row[port]), 2'($urandom_range(3))}
                                                     : avoiding_expert();
        PATTERN_ERRORS: begin
          if (kind < 2) begin
            experts[8*i +: 8] = {2'b00, 4'($urandom_range(15)), 2'($urandom_range(3))};
          end else if (kind == 2) begin
            experts[8*i +: 8] = pick[$urandom_range(1)];
          end else begin
            experts[8*i +: 8] = 8'($urandom_range(255));
          end
        end
        default: experts[8*i +: 8] = 8'($urandom_range(255));
      endcase
    end
    return experts;
  endfunction

  // SCOREBOARD STATE

  int record_count;
  int record_port [MAX_RECORDS];
  int record_cycle [MAX_RECORDS];
  logic [63:0] record_experts [MAX_RECORDS];
  int record_choices [MAX_RECORDS];  // two while a table write races the lookup
  int record_choice [MAX_RECORDS];   // -1 until a descriptor decides
  bit record_lost [MAX_RECORDS];
  int record_race_row [MAX_RECORDS];
  int record_version [MAX_RECORDS][2];
  logic [5:0] record_context [MAX_RECORDS][2];
  int record_epoch [MAX_RECORDS][2];
  logic [15:0] record_token [MAX_RECORDS][2];
  int record_ranks [MAX_RECORDS][2];
  logic [3:0][4:0] record_rank [MAX_RECORDS][2];
  logic [3:0] record_pending [MAX_RECORDS][2];
  logic [15:0] record_offset [MAX_RECORDS][4];
  int record_done_cycle [MAX_RECORDS];

  // key {port, context, token, dest} -> 8 * record + 4 * choice + lane
  int expected [longint];
  int other_row [longint];  // keys of the row version a racing record did not use -> record
  int outstanding;

  // offsets per counter epoch of a context: key {epoch, context, dest}
  int offset_hits [longint];  // key {epoch, context, dest, offset}
  int offset_count [int];
  int epoch_of [CONTEXTS];
  int next_epoch;
  bit epoch_cut [int];

  int active_context;
  int timeout_value;
  logic [15:0] port_index [PORTS];
  int accepted_total;
  int accepted_count [PORTS];
  int first_accept_cycle;
  int previous_timeout;
  int timeout_change_cycle;

  // PORT_STATUS shadows
  logic [15:0] tokens_count [PORTS];
  logic [15:0] descriptors_count [PORTS];
  logic [15:0] beats_count [PORTS];
  logic [15:0] excess_count [PORTS];
  logic [15:0] unmapped_count [PORTS];
  logic [15:0] empty_count [PORTS];

  // table races: versions of one row per port, version k live from the ack of its write
  int race_row [PORTS];
  int race_version [PORTS];
  int race_versions [PORTS];
  logic [27:0] race_value [PORTS][MAX_VERSIONS];

  // context command window and descriptors it could not yet place
  bit window_open;
  int window_first_record;
  typedef struct packed {
    logic [2:0] port;
    logic [5:0] context_number;
    logic [15:0] token;
    logic [4:0] dest;
    logic [15:0] offset;
  } unplaced_descriptor_t;
  unplaced_descriptor_t unplaced [$];

  // run statistics
  int beats_total;
  int short_beats;
  int longest_latency;
  int rebound_records;
  int window_old_records;
  int stall_cycles [PORTS];
  bit lone_watch;
  int lone_shortest;
  int lone_longest;
  logic [PORTS-1:0] isolated_watch;
  int isolated_count;
  int isolated_lowest;   // latency past AGE_TICK * floor(TIMEOUT / AGE_TICK)
  int isolated_highest;
  int isolated_seen [ISOLATED_SPAN];
  logic [PORTS-1:0] bound_watch;
  int bound_count;
  int bound_latest;      // cycles from acceptance to tx_valid
  int placed_at_ack;
  int race_choices [2];

  bit latency_limit_on;
  bit timeout_rule_on;

  function automatic longint descriptor_key(input int port, input int context_number, input int token,
                                            input int dest);
    return {34'd0, 3'(port), 6'(context_number), 16'(token), 5'(dest)};
  endfunction

  function automatic int triple_key(input int epoch, input int context_number, input int dest);
    return {9'd0, 12'(epoch), 6'(context_number), 5'(dest)};
  endfunction

  function automatic void insert_keys(input int rec, input int choice);
    longint key;
    for (int lane = 0; lane < record_ranks[rec][choice]; lane++) begin
      key = descriptor_key(record_port[rec], record_context[rec][choice], record_token[rec][choice],
                           record_rank[rec][choice][lane]);
      if (expected.exists(key)) begin
        fail($sformatf("port %0d token %0d dest %0d context %0d expected twice at once",
                       record_port[rec], record_token[rec][choice], record_rank[rec][choice][lane],
                       record_context[rec][choice]));
      end
      expected[key] = 8 * rec + 4 * choice + lane;
    end
  endfunction

  function automatic void remove_keys(input int rec, input int choice);
    for (int lane = 0; lane < record_ranks[rec][choice]; lane++) begin
      if (record_pending[rec][choice][lane]) begin
        expected.delete(descriptor_key(record_port[rec], record_context[rec][choice],
                                       record_token[rec][choice], record_rank[rec][choice][lane]));
      end
    end
  endfunction

  function automatic int chosen(input int rec);
    return (record_choice[rec] < 0) ? 0 : record_choice[rec];
  endfunction

  // RECORD ACCEPTANCE

  function automatic void accept_record(input int port, input logic [63:0] experts);
    int rec;
    int count;
    logic [3:0][4:0] ranks;
    int unmapped;
    bit excess;
    int version;
    bit touches;
    if (record_count >= MAX_RECORDS) begin
      fail("record store full");
      return;
    end
    rec = record_count;
    record_count++;
    record_port[rec] = port;
    record_cycle[rec] = cycle;
    record_experts[rec] = experts;
    record_lost[rec] = 1'b0;
    record_race_row[rec] = -1;
    record_choices[rec] = 1;
    record_choice[rec] = 0;
    record_done_cycle[rec] = cycle;

    touches = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (race_row[port] >= 0 && int'(experts[8*i+2 +: 6]) == race_row[port]) begin
        touches = 1'b1;
      end
    end

    // a racing record may see the live row or the next planned one
    if (touches) begin
      version = race_version[port];
      record_race_row[rec] = race_row[port];
      record_choices[rec] = (version + 1 < race_versions[port]) ? 2 : 1;
      record_choice[rec] = (record_choices[rec] == 2) ? -1 : 0;
      for (int choice = 0; choice < record_choices[rec]; choice++) begin
        merge_ranks(port, experts, race_row[port], race_value[port][version + choice], count, ranks,
                    unmapped, excess);
        record_version[rec][choice] = version + choice;
        record_ranks[rec][choice] = count;
        record_rank[rec][choice] = ranks;
      end
    end else begin
      merge_ranks(port, experts, -1, '0, count, ranks, unmapped, excess);
      record_version[rec][0] = 0;
      record_ranks[rec][0] = count;
      record_rank[rec][0] = ranks;
    end

    tokens_count[port]++;
    unmapped_count[port] += 16'(unmapped);
    if (excess) begin
      excess_count[port]++;
    end
    if (record_ranks[rec][0] == 0) begin
      empty_count[port]++;
    end

    for (int choice = 0; choice < record_choices[rec]; choice++) begin
      record_context[rec][choice] = 6'(active_context);
      record_epoch[rec][choice] = epoch_of[active_context];
      record_token[rec][choice] = port_index[port];
      record_pending[rec][choice] = 4'((1 << record_ranks[rec][choice]) - 1);
      insert_keys(rec, choice);
    end
    if (record_ranks[rec][0] > 0) begin
      outstanding++;
    end
    port_index[port]++;
    accepted_total++;
    accepted_count[port]++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
  endfunction

  // DESCRIPTOR DELIVERY

  function automatic void note_offset(input int epoch, input int context_number, input int dest,
                                      input int offset);
    longint key;
    int triple;
    key = {25'd0, 12'(epoch), 6'(context_number), 5'(dest), 16'(offset)};
    triple = triple_key(epoch, context_number, dest);
    if (!offset_count.exists(triple)) begin
      offset_count[triple] = 0;
    end
    if (!offset_hits.exists(key)) begin
      offset_hits[key] = 0;
    end
    // a value comes back only after the counter has wrapped, give or take beats still in flight
    if (offset_hits[key] > (offset_count[triple] + 4096) / 65536) begin
      fail($sformatf("offset %0d of context %0d dest %0d given twice", offset, context_number, dest));
    end
    offset_hits[key]++;
    offset_count[triple]++;
  endfunction

  function automatic bit deliver(input int port, input int context_number, input int token, input int dest,
                                 input int offset, output int latency);
    longint key;
    int code;
    int rec;
    int choice;
    int lane;
    key = descriptor_key(port, context_number, token, dest);
    latency = 0;
    if (!expected.exists(key)) begin
      return 1'b0;
    end
    code = expected[key];
    expected.delete(key);
    rec = code / 8;
    choice = (code / 4) % 2;
    lane = code % 4;
    if (record_choice[rec] < 0) begin
      record_choice[rec] = choice;
      for (int other = 0; other < record_ranks[rec][1 - choice]; other++) begin
        other_row[descriptor_key(port, context_number, token, record_rank[rec][1 - choice][other])] = rec;
      end
      remove_keys(rec, 1 - choice);
      race_choices[choice]++;
    end
    record_pending[rec][choice][lane] = 1'b0;
    record_offset[rec][lane] = 16'(offset);
    if (record_pending[rec][choice] == 0) begin
      outstanding--;
      record_done_cycle[rec] = cycle;
    end
    note_offset(record_epoch[rec][choice], context_number, dest, offset);
    latency = cycle - record_cycle[rec];
    return 1'b1;
  endfunction

  // Rounds open at a TIMEOUT write may run on either value
  function automatic int timeout_for(input int accepted_at, input bit longest);
    if (accepted_at >= timeout_change_cycle) begin
      return timeout_value;
    end
    if (longest) begin
      return (previous_timeout > timeout_value) ? previous_timeout : timeout_value;
    end
    return (previous_timeout < timeout_value) ? previous_timeout : timeout_value;
  endfunction

  // An isolated lone descriptor (alone in its partition from acceptance to tx_valid) waits for no
  // landing, full region or round-robin. Only where its reservation falls in the 8-cycle age tick
  // moves its latency, so it must leave within one tick past the whole ticks of TIMEOUT and the
  // fixed pipeline latency. The window has one more cycle for a record taken on the last edge
  // before its partition's clock gate closes, since the gate then skips an edge as it reopens.
  function automatic void note_isolated(input int port, input int count, input int latency);
    int past;
    if (count != 1) begin
      fail($sformatf("port %0d isolated record left in a beat of %0d", port, count));
      return;
    end
    past = latency - AGE_TICK * (timeout_value / AGE_TICK);
    isolated_count++;
    isolated_lowest = (past < isolated_lowest) ? past : isolated_lowest;
    isolated_highest = (past > isolated_highest) ? past : isolated_highest;
    if (past < ISOLATED_EARLIEST || past > ISOLATED_LATEST) begin
      fail($sformatf("port %0d isolated lone descriptor left %0d cycles after acceptance at TIMEOUT %0d, %0d past the whole ticks, outside the age tick window of %0d to %0d",
                     port, latency, timeout_value, past, ISOLATED_EARLIEST, ISOLATED_LATEST));
    end else begin
      isolated_seen[past - ISOLATED_EARLIEST]++;
    end
  endfunction

  // A lone descriptor, alone in its beat or first of a timed-out round, reaches tx_valid within
  // 8 x floor(TIMEOUT / 8) + 286 cycles of its acceptance while tx_ready stays high (specification,
  // Egress). With tx_ready high the beat is taken at the edge after tx_valid rises.
  function automatic void note_bound(input int port, input int count, input int dest, input int token,
                                     input int latency);
    int reached;
    int bound;
    reached = latency - 1;
    bound = AGE_TICK * (timeout_value / AGE_TICK) + LONE_BOUND_MARGIN;
    bound_count++;
    bound_latest = (reached > bound_latest) ? reached : bound_latest;
    if (reached > bound) begin
      fail($sformatf("port %0d lone descriptor of token %0d dest %0d, first of a beat of %0d, reached tx_valid %0d cycles after acceptance, over the bound of %0d at TIMEOUT %0d",
                     port, token, dest, count, reached, bound, timeout_value));
    end
  endfunction

  function automatic void take_beat(input int port);
    int count;
    int dest;
    int context_number;
    int token;
    int offset;
    int latency;
    int oldest;
    int oldest_token;
    count = int'(tx_count[port]);
    dest = int'(tx_dest[port]);
    context_number = int'(tx_context[port]);
    beats_count[port]++;
    descriptors_count[port] += 16'(count);
    beats_total++;
    if (count < 8) begin
      short_beats++;
    end
    if (count < 1 || count > 8) begin
      fail($sformatf("port %0d beat with count %0d", port, count));
      return;
    end
    if (dest >= DESTINATIONS) begin
      fail($sformatf("port %0d beat to dest %0d", port, dest));
    end
    oldest = -1;
    oldest_token = -1;
    for (int i = 0; i < count; i++) begin
      token = int'(tx_data[port][32*i+16 +: 16]);
      offset = int'(tx_data[port][32*i +: 16]);
      if (deliver(port, context_number, token, dest, offset, latency)) begin
        if (latency > oldest) begin
          oldest = latency;
          oldest_token = token;
        end
        if (latency > longest_latency) begin
          longest_latency = latency;
        end
        if (lone_watch && count == 1) begin
          lone_shortest = (latency < lone_shortest) ? latency : lone_shortest;
          lone_longest = (latency > lone_longest) ? latency : lone_longest;
        end
        if (isolated_watch[port]) begin
          note_isolated(port, count, latency);
        end
        if (latency_limit_on && latency > timeout_for(cycle - latency, 1'b1) + TIMEOUT_SLACK) begin
          fail($sformatf("port %0d token %0d dest %0d left %0d cycles after acceptance, TIMEOUT %0d",
                         port, token, dest, latency, timeout_value));
        end
      end else if (window_open) begin
        unplaced.push_back({3'(port), 6'(context_number), 16'(token), 5'(dest), 16'(offset)});
      end else if (other_row.exists(descriptor_key(port, context_number, token, dest))) begin
        fail($sformatf("port %0d token %0d sent dest %0d of the other version of row %0d, so it mixed old and new rows",
                       port, token, dest, record_race_row[other_row[descriptor_key(port, context_number, token, dest)]]));
      end else begin
        fail($sformatf("port %0d unexpected descriptor token %0d offset %0d dest %0d context %0d",
                       port, token, offset, dest, context_number));
      end
    end
    if (bound_watch[port] && count < 8 && oldest >= 0) begin
      note_bound(port, count, dest, oldest_token, oldest);
    end
    // a beat short of eight descriptors is a timed-out round
    if (timeout_rule_on && count < 8 && oldest >= 0 && oldest < timeout_for(cycle - oldest, 1'b0)) begin
      fail($sformatf("port %0d beat of %0d to dest %0d sent %0d cycles after its oldest record, TIMEOUT %0d",
                     port, count, dest, oldest, timeout_value));
    end
  endfunction

  // CONTEXT COMMAND WINDOWS

  function automatic void open_window();
    window_open = 1'b1;
    window_first_record = record_count;
    window_old_records = 0;
    unplaced.delete();
  endfunction

  // At the command's ack every record is settled: fully delivered ones kept the old context,
  // untouched ones were accepted after the command and are bound anew.
  function automatic void close_window(input bit applied, input int new_context, input int reset_context);
    int full;
    int last_old_cycle;
    int first_new_cycle;
    logic [15:0] new_index [PORTS];
    int latency;
    int reported;
    window_open = 1'b0;
    if (applied) begin
      reported = 0;
      for (int rec = 0; rec < window_first_record; rec++) begin
        if (!record_lost[rec] && record_pending[rec][chosen(rec)] != 0 && reported < 3) begin
          fail($sformatf("port %0d token %0d from before the context command outstanding at its ack",
                         record_port[rec], record_token[rec][chosen(rec)]));
          reported++;
        end
      end
      // token indexes start again at 0
      other_row.delete();
      if (reset_context >= 0) begin
        epoch_of[reset_context] = next_epoch;
        next_epoch++;
      end
      active_context = new_context;

      last_old_cycle = -1;
      first_new_cycle = 32'h7fff_ffff;
      for (int rec = window_first_record; rec < record_count; rec++) begin
        full = (1 << record_ranks[rec][0]) - 1;
        if (record_lost[rec] || record_ranks[rec][0] == 0) begin
          continue;
        end
        if (record_pending[rec][0] == 0) begin
          last_old_cycle = record_cycle[rec];
          window_old_records++;
        end else if (int'(record_pending[rec][0]) == full) begin
          if (record_cycle[rec] < first_new_cycle) begin
            first_new_cycle = record_cycle[rec];
          end
        end else begin
          fail($sformatf("port %0d token %0d partly delivered at the context command's ack",
                         record_port[rec], record_token[rec][0]));
        end
      end
      if (last_old_cycle >= first_new_cycle) begin
        fail("records of the old and the new context interleave around a context command");
      end
      // every old beat leaves before the first record of the new context is accepted
      reported = 0;
      for (int rec = 0; rec < record_count; rec++) begin
        if (rec >= window_first_record && record_cycle[rec] > last_old_cycle) begin
          continue;
        end
        if (!record_lost[rec] && record_ranks[rec][chosen(rec)] > 0 && record_pending[rec][chosen(rec)] == 0
            && record_done_cycle[rec] >= first_new_cycle && reported < 3) begin
          fail($sformatf("port %0d token %0d of the old context sent after the first record of the new one",
                         record_port[rec], record_token[rec][chosen(rec)]));
          reported++;
        end
      end

      for (int port = 0; port < port_total; port++) begin
        new_index[port] = '0;
      end
      for (int rec = window_first_record; rec < record_count; rec++) begin
        if (record_lost[rec] || record_cycle[rec] <= last_old_cycle) begin
          continue;
        end
        if (record_ranks[rec][0] > 0 && record_pending[rec][0] == 0) begin
          continue;
        end
        remove_keys(rec, 0);
        record_context[rec][0] = 6'(active_context);
        record_epoch[rec][0] = epoch_of[active_context];
        record_token[rec][0] = new_index[record_port[rec]];
        new_index[record_port[rec]]++;
        insert_keys(rec, 0);
        rebound_records++;
      end
      for (int port = 0; port < port_total; port++) begin
        port_index[port] = new_index[port];
      end
    end
    placed_at_ack += unplaced.size();
    foreach (unplaced[i]) begin
      if (!deliver(unplaced[i].port, unplaced[i].context_number, unplaced[i].token, unplaced[i].dest,
                   unplaced[i].offset, latency)) begin
        fail($sformatf("port %0d unexpected descriptor token %0d offset %0d dest %0d context %0d",
                       unplaced[i].port, unplaced[i].token, unplaced[i].offset, unplaced[i].dest,
                       unplaced[i].context_number));
      end
    end
    unplaced.delete();
  endfunction

  // CORE RESET FLUSH

  int release_cycle;
  bit release_offer_armed;

  function automatic void flush_for_core_reset();
    for (int rec = 0; rec < record_count; rec++) begin
      if (record_pending[rec][chosen(rec)] != 0) begin
        record_lost[rec] = 1'b1;
      end
    end
    expected.delete();
    other_row.delete();
    unplaced.delete();
    outstanding = 0;
    window_open = 1'b0;
    for (int context_number = 0; context_number < context_total; context_number++) begin
      epoch_cut[epoch_of[context_number]] = 1'b1;
      epoch_of[context_number] = next_epoch;
      next_epoch++;
    end
    active_context = 0;
    timeout_value = TIMEOUT_RESET;
    previous_timeout = TIMEOUT_RESET;
    first_accept_cycle = -1;
    release_offer_armed = 1'b1;
    for (int port = 0; port < port_total; port++) begin
      port_index[port] = '0;
      tokens_count[port] = '0;
      descriptors_count[port] = '0;
      beats_count[port] = '0;
      excess_count[port] = '0;
      unmapped_count[port] = '0;
      empty_count[port] = '0;
    end
    release_cycle = cycle;
  endfunction

  // ROOT CLOCK GATE PROBE
  // Built only with +define+ROOT_GATE_PROBE, by hand. It looks inside the design at the root gate
  // wrapper, which the sign-off runs forbid (the bench must also run on the flat mutant netlist and
  // on gate netlists, where that instance path does not exist), so no run of design.json has it.
  // The rule is the specification's (Idle, and Chimbote-A2A clocking, Root clock gate): the gate is
  // open while the core reset is asserted and for the reset pipeline and the counter sweep after it,
  // whenever a tx_valid is high, while records are in flight, and for 16 cycles after any activity
  // at the ports; once everything has been idle for the 16 cycles plus the enable's latency it is
  // closed, and its clock stands still. +root_gate_force=open or =closed forces the enable to show
  // that the check fails.
`ifdef ROOT_GATE_PROBE
  localparam int GATE_IDLE_CYCLES = 16;     // idle cycles before the gate may close
  localparam int GATE_ENABLE_LATENCY = 8;   // busy flags through station A, samples and the enable register
  localparam int GATE_WAKE_CYCLES = 4;      // rx_valid through its sample to the enable register
  localparam int GATE_RESET_ENTRY = 3;      // rst_n through its capture and retiming flops
  localparam int GATE_HISTORY = GATE_IDLE_CYCLES + 1;

  wire probe_gate_enable = dut.u_root_clock.u_root_gate.enable;
  wire probe_gated_clk = dut.u_root_clock.u_root_gate.gated_clk;

  int gate_edges;
  int gate_edges_seen;
  int gate_reset_low;
  logic [GATE_HISTORY-1:0] gate_port_history;
  logic [GATE_HISTORY-1:0] gate_ack_history;
  int gate_idle_streak;
  bit gate_enable_before;
  int gate_open_checks;
  int gate_close_checks;
  int gate_close_cycles;
  int gate_longest_close;
  int gate_failures;
  string gate_force;

  initial begin
    gate_edges = 0;
    gate_edges_seen = 0;
    gate_reset_low = 0;
    gate_port_history = '0;
    gate_ack_history = '0;
    gate_idle_streak = 0;
    gate_enable_before = 1'b1;
    gate_open_checks = 0;
    gate_close_checks = 0;
    gate_close_cycles = 0;
    gate_longest_close = 0;
    gate_failures = 0;
    if ($value$plusargs("root_gate_force=%s", gate_force)) begin
      // after the first reset and the table load, so that the failure comes from the rule
      wait (monitor_on);
      #5000;
      $display("root gate probe: enable forced %s from %.1f ns", gate_force, $realtime);
      if (gate_force == "open") begin
        force dut.u_root_clock.u_root_gate.enable = 1'b1;
      end else begin
        force dut.u_root_clock.u_root_gate.enable = 1'b0;
      end
    end
  end

  always @(posedge probe_gated_clk) begin
    gate_edges++;
  end

  function automatic void gate_fail(input string message);
    gate_failures++;
    if (gate_failures <= 3) begin
      fail($sformatf("root gate: %s", message));
    end else begin
      errors++;
    end
  endfunction

  // Called at every falling clk edge before the drivers move, so rx_valid is what the last rising
  // edge sampled and every output is what that edge produced.
  function automatic void check_root_gate();
    bit port_activity;
    bit must_open;
    bit idle;
    string reason;
    gate_reset_low = rst_n ? 0 : gate_reset_low + 1;
    port_activity = (rx_valid != '0) || (tx_valid != '0);
    gate_port_history = {gate_port_history[GATE_HISTORY-2:0], port_activity};
    gate_ack_history = {gate_ack_history[GATE_HISTORY-2:0], reg_ack};

    must_open = 1'b0;
    reason = "";
    if (!rst_n && gate_reset_low >= GATE_RESET_ENTRY) begin
      must_open = 1'b1;
      reason = "during the core reset";
    end else if (rst_n && cycle - release_cycle <= SWEEP_CYCLES + GATE_IDLE_CYCLES) begin
      must_open = 1'b1;
      reason = "within the reset pipeline and counter sweep after the core reset";
    end else if (tx_valid != '0) begin
      must_open = 1'b1;
      reason = $sformatf("with tx_valid %b high", tx_valid);
    end else if (outstanding != 0 && monitor_on) begin
      must_open = 1'b1;
      reason = $sformatf("with %0d records in flight", outstanding);
    end else if (gate_port_history[GATE_IDLE_CYCLES:GATE_WAKE_CYCLES] != '0) begin
      must_open = 1'b1;
      reason = "within 16 cycles of rx_valid or tx_valid";
    end else if (gate_ack_history[GATE_IDLE_CYCLES:GATE_WAKE_CYCLES] != '0) begin
      must_open = 1'b1;
      reason = "within 16 cycles of a register access";
    end
    if (must_open && test_mode == 1'b0) begin
      gate_open_checks++;
      if (!probe_gate_enable) begin
        gate_fail($sformatf("enable low %s", reason));
      end
    end

    idle = rst_n && reg_rst_n && monitor_on && !test_mode
        && cycle - release_cycle > SWEEP_CYCLES + GATE_IDLE_CYCLES + GATE_ENABLE_LATENCY
        && rx_valid == '0 && tx_valid == '0 && outstanding == 0 && !reg_req && !reg_ack;
    gate_idle_streak = idle ? gate_idle_streak + 1 : 0;
    if (!probe_gate_enable && gate_idle_streak > 0 && gate_close_cycles == 0) begin
      gate_close_cycles = gate_idle_streak;
      if (gate_idle_streak > gate_longest_close) begin
        gate_longest_close = gate_idle_streak;
      end
    end
    if (!idle) begin
      gate_close_cycles = 0;
    end
    if (gate_idle_streak >= GATE_IDLE_CYCLES + GATE_ENABLE_LATENCY) begin
      gate_close_checks++;
      if (probe_gate_enable) begin
        gate_fail($sformatf("enable still high after %0d idle cycles", gate_idle_streak));
      end else if (!gate_enable_before && gate_edges != gate_edges_seen) begin
        gate_fail($sformatf("gated clock ran %0d edges with the enable low", gate_edges - gate_edges_seen));
      end
    end
    gate_enable_before = probe_gate_enable;
    gate_edges_seen = gate_edges;
  endfunction

  function automatic void report_root_gate();
    $display("root gate probe: %0d cycles checked open, %0d checked closed, closed at most %0d idle cycles after the ports went quiet",
             gate_open_checks, gate_close_checks, gate_longest_close);
    if (gate_close_checks == 0) begin
      fail("root gate probe: no idle stretch long enough to check that the gate closes");
    end
  endfunction
`endif

  // PORT DRIVERS AND MONITORS

  offer_mode_t offer_mode [PORTS];
  ready_mode_t ready_mode [PORTS];
  logic [63:0] one_record [PORTS];
  int ready_span;
  int ready_hold_cycles [PORTS];
  int ready_release_cycle;
  int offer_cycle [PORTS];
  int accept_wait [PORTS];
  bit monitor_on;
  int reset_low_cycles;
  logic [PORTS-1:0] beat_held;
  logic [PORTS-1:0] record_taken;
  logic [255:0] held_data [PORTS];
  logic [14:0] held_fields [PORTS];

  int measure_from;
  int measure_to;
  int measure_base;
  int measure_end;
  bit measure_done;
  int measure_port_base [PORTS];
  int measure_port_end [PORTS];

  // scripted offers and their acceptance cadence
  logic [63:0] script [PORTS][$];
  logic [PORTS-1:0] stream_watch;
  int stream_records [PORTS];
  int stream_last_cycle [PORTS];
  int stream_longest_gap [PORTS];

  // With every tx_ready high and no register traffic, each record is taken two cycles after the last
  function automatic void note_stream_record(input int port);
    int gap;
    if (stream_records[port] > 0) begin
      gap = cycle - stream_last_cycle[port];
      if (gap > stream_longest_gap[port]) begin
        stream_longest_gap[port] = gap;
      end
      if (gap != 2) begin
        fail($sformatf("port %0d took record %0d of its stream %0d cycles after record %0d, expected exactly 2",
                       port, stream_records[port], gap, stream_records[port] - 1));
      end
    end
    stream_last_cycle[port] = cycle;
    stream_records[port]++;
  endfunction

  // Values driven at a falling edge meet the outputs of the last rising edge at the next one,
  // so transfers are decided here right after driving.
  always @(negedge clk) begin
    cycle++;
`ifdef ROOT_GATE_PROBE
    check_root_gate();
`endif

    // no port transfers while the core is in reset
    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    if (reset_low_cycles > RESET_SETTLE_CYCLES) begin
      if (rx_ready != '0) begin
        fail($sformatf("rx_ready %b during core reset", rx_ready));
      end
      if (tx_valid != '0) begin
        fail($sformatf("tx_valid %b during core reset", tx_valid));
      end
    end

    // beats hold until taken
    for (int port = 0; port < port_total; port++) begin
      if (monitor_on && beat_held[port] && rst_n) begin
        if (!tx_valid[port] || {tx_count[port], tx_dest[port], tx_context[port]} != held_fields[port]) begin
          fail($sformatf("port %0d beat withdrawn or changed before tx_ready", port));
        end else begin
          for (int i = 0; i < int'(tx_count[port]) && i < 8; i++) begin
            if (tx_data[port][32*i +: 32] != held_data[port][32*i +: 32]) begin
              fail($sformatf("port %0d descriptor %0d changed before tx_ready", port, i));
            end
          end
        end
      end
    end

    if (cycle == ready_release_cycle) begin
      for (int port = 0; port < port_total; port++) begin
        ready_mode[port] = READY_HIGH;
      end
    end

    // next offers and tx_ready
    for (int port = 0; port < port_total; port++) begin
      if (record_taken[port]) begin
        rx_valid[port] = 1'b0;
        record_taken[port] = 1'b0;
      end
      if (!rx_valid[port]) begin
        case (offer_mode[port])
          OFFER_CONTINUOUS: begin
            rx_data[port] = make_record(port);
            rx_valid[port] = 1'b1;
          end
          OFFER_ONE: begin
            rx_data[port] = one_record[port];
            rx_valid[port] = 1'b1;
            offer_mode[port] = OFFER_NONE;
          end
          OFFER_SCRIPT: begin
            if (script[port].size() > 0) begin
              rx_data[port] = script[port].pop_front();
              rx_valid[port] = 1'b1;
            end else begin
              offer_mode[port] = OFFER_NONE;
            end
          end
          default: ;
        endcase
        if (rx_valid[port]) begin
          offer_cycle[port] = cycle;
        end
      end
      case (ready_mode[port])
        READY_HIGH: tx_ready[port] = 1'b1;
        READY_LOW: tx_ready[port] = 1'b0;
        default: begin
          if (ready_hold_cycles[port] == 0) begin
            tx_ready[port] = ~tx_ready[port];
            ready_hold_cycles[port] = $urandom_range(ready_span);
          end else begin
            ready_hold_cycles[port]--;
          end
        end
      endcase
    end

    // a record offered from the first cycle after core reset is taken within 128 cycles
    if (release_offer_armed && rst_n && cycle == release_cycle + 1 && rx_valid == '0) begin
      release_offer_armed = 1'b0;
    end
    if (release_offer_armed && rst_n && first_accept_cycle < 0
        && cycle - release_cycle > FIRST_RECORD_LIMIT) begin
      fail($sformatf("no record accepted within %0d cycles of core reset release", FIRST_RECORD_LIMIT));
      release_offer_armed = 1'b0;
    end

    // transfers at the coming rising edge
    if (monitor_on) begin
      for (int port = 0; port < port_total; port++) begin
        if (tx_valid[port] && tx_ready[port]) begin
          take_beat(port);
        end
        beat_held[port] = tx_valid[port] && !tx_ready[port] && rst_n;
        held_data[port] = tx_data[port];
        held_fields[port] = {tx_count[port], tx_dest[port], tx_context[port]};

        if (rx_valid[port] && !rx_ready[port]) begin
          stall_cycles[port]++;
        end
        if (rx_valid[port] && rx_ready[port]) begin
          if (rst_n && cycle - release_cycle < SWEEP_CYCLES) begin
            fail($sformatf("port %0d accepted a record %0d cycles after core reset, before the counter sweep",
                           port, cycle - release_cycle));
          end
          accept_record(port, rx_data[port]);
          accept_wait[port] = cycle - offer_cycle[port];
          record_taken[port] = 1'b1;
          if (stream_watch[port]) begin
            note_stream_record(port);
          end
        end
      end
    end

    // throughput window
    if (cycle == measure_from) begin
      measure_base = accepted_total;
      measure_port_base = accepted_count;
    end
    if (cycle == measure_to) begin
      measure_end = accepted_total;
      measure_port_end = accepted_count;
      measure_done = 1'b1;
    end
  end

  // REGISTER PORT MASTER

  realtime register_idle_since;
  int ack_limit;
  int access_request_cycle;
  int access_ack_cycle;
  ack_action_t ack_action;
  int ack_port;
  int ack_row;
  int ack_context;
  int ack_reset_context;

  // Work that must happen exactly when reg_ack is seen
  function automatic void perform_ack_action();
    case (ack_action)
      ACK_CONTEXT_COMMAND: close_window(1'b1, ack_context, ack_reset_context);
      ACK_RACE_WRITE: begin
        for (int port = 0; port < port_total; port++) begin
          if (ack_port < 0 || ack_port == port) begin
            race_version[port]++;
            table_rows[port][ack_row] = race_value[port][race_version[port]];
          end
        end
      end
      default: ;
    endcase
    ack_action = ACK_NONE;
  endfunction

  // One process runs the handshake for every caller, so the task stays small where it is inlined
  bit request_pending;
  bit request_served;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (request_served);
    read_data = request_result;
    request_pending = 1'b0;
    wait (!request_served);
  endtask

  initial begin
    int waited;
    request_pending = 1'b0;
    request_served = 1'b0;
    forever begin
      wait (request_pending);
      if ($realtime != register_idle_since) begin
        @(negedge reg_clk);
      end
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      reg_req = 1'b1;
      access_request_cycle = cycle;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && waited < ack_limit);
      if (!reg_ack) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of 0x%04h", ack_limit,
                       request_write ? "write" : "read", request_address));
      end
      request_result = reg_rdata;
      access_ack_cycle = cycle;
      perform_ack_action();
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack && waited < ack_limit);
      if (reg_ack) begin
        fail($sformatf("reg_ack stays high after the request of 0x%04h", request_address));
      end
      register_idle_since = $realtime;
      ack_limit = ACCESS_LIMIT;
      request_served = 1'b1;
      wait (!request_pending);
      request_served = 1'b0;
    end
  end

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected_value,
                                input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected_value) begin
      fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", name, address, data, expected_value));
    end
  endtask

  // REGISTER DOMAIN MONITOR

  int core_reset_register_cycles;
  int core_release_register_cycles;
  int register_reset_cycles;
  logic previous_ack;
  logic previous_request;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      core_reset_register_cycles++;
      core_release_register_cycles = 0;
    end else begin
      core_reset_register_cycles = 0;
      core_release_register_cycles++;
    end
    if (!reg_rst_n) begin
      register_reset_cycles++;
    end else begin
      register_reset_cycles = 0;
    end
    if (monitor_on) begin
      if (reg_ack && (core_reset_register_cycles > REGISTER_SETTLE_CYCLES
                      || register_reset_cycles > REGISTER_SETTLE_CYCLES)) begin
        fail("reg_ack high during reset");
      end
      // a reset falling between the request's drop and the acknowledge reaches the handshake only
      // through its retiming flops, so an acknowledge may still rise in those edges
      if (reg_ack && !previous_ack && !previous_request && register_reset_cycles == 0
          && core_reset_register_cycles == 0) begin
        fail($sformatf("reg_ack rose without a request (address 0x%04h, reg_rst_n %b low for %0d edges)",
                       reg_addr, reg_rst_n, register_reset_cycles));
      end
      // a short core reset can reach the register side after rst_n has risen again
      if (!reg_ack && previous_ack && previous_request && reg_rst_n
          && core_release_register_cycles > REGISTER_SETTLE_CYCLES) begin
        fail("reg_ack fell while the request was still raised");
      end
    end
    previous_ack = reg_ack;
    previous_request = reg_req;
  end

  // OUTPUT EDGE MONITOR

  // Every output comes from a register of its clock, so it moves only at that clock's rising
  // edge, also when a reset input falls between two edges.
  realtime clk_rise_time;
  realtime reg_clk_rise_time;
  int output_changes;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_clk_rise_time = $realtime;
  end

  always @(rx_ready or tx_valid) begin
    if ($realtime > 0.0) begin
      output_changes++;
      if ($realtime != clk_rise_time || clk !== 1'b1) begin
        fail($sformatf("rx_ready %b tx_valid %b changed %.3f ns after the last clk edge",
                       rx_ready, tx_valid, $realtime - clk_rise_time));
      end
    end
  end

  always @(reg_ack) begin
    if ($realtime > 0.0 && ($realtime != reg_clk_rise_time || reg_clk !== 1'b1)) begin
      fail($sformatf("reg_ack changed to %b %.3f ns after the last reg_clk edge", reg_ack,
                     $realtime - reg_clk_rise_time));
    end
  end

  // COMMON STEPS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_offers(input offer_mode_t mode);
    for (int port = 0; port < port_total; port++) begin
      offer_mode[port] = mode;
    end
  endtask

  task automatic set_ready(input ready_mode_t mode);
    for (int port = 0; port < port_total; port++) begin
      ready_mode[port] = mode;
    end
  endtask

  task automatic set_pattern(input pattern_t kind);
    for (int port = 0; port < port_total; port++) begin
      pattern[port] = kind;
    end
  endtask

  task automatic offer_record(input int port, input logic [63:0] experts);
    one_record[port] = experts;
    offer_mode[port] = OFFER_ONE;
  endtask

  // Continuous offers stop; a single record already asked for is still offered
  task automatic stop_offers();
    for (int port = 0; port < port_total; port++) begin
      if (offer_mode[port] != OFFER_ONE) begin
        offer_mode[port] = OFFER_NONE;
      end
    end
  endtask

  function automatic bit offers_pending();
    bit pending;
    pending = (rx_valid != '0);
    for (int port = 0; port < port_total; port++) begin
      if (offer_mode[port] == OFFER_ONE || offer_mode[port] == OFFER_SCRIPT) begin
        pending = 1'b1;
      end
    end
    return pending;
  endfunction

  task automatic wait_offers_taken(input int limit);
    int waited;
    waited = 0;
    while (offers_pending() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("offered records not accepted within %0d cycles, rx_valid %b", limit, rx_valid));
    end
  endtask

  task automatic load_tables(input table_kind_t kind);
    logic [27:0] row;
    for (int row_number = 0; row_number < row_total; row_number++) begin
      row = table_row_of(kind, row_number);
      register_write(ADDRESS_BROADCAST + 16'(row_number), {4'($urandom_range(15)), row});
      for (int port = 0; port < port_total; port++) begin
        table_rows[port][row_number] = row;
      end
    end
  endtask

  task automatic write_port_row(input int port, input int row_number, input logic [27:0] row);
    register_write(ADDRESS_TABLE + 16'(256 * port + row_number), {4'($urandom_range(15)), row});
    table_rows[port][row_number] = row;
  endtask

  task automatic set_timeout(input int value);
    register_write(ADDRESS_TIMEOUT, value);
    previous_timeout = timeout_value;
    timeout_value = (value < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : value;
    timeout_change_cycle = access_ack_cycle;
  endtask

  // A command at an idle point; commands during traffic use a window
  task automatic context_command(input logic [15:0] address, input int value);
    open_window();
    ack_action = ACK_CONTEXT_COMMAND;
    ack_context = (address == ADDRESS_ACTIVE_CONTEXT) ? value % CONTEXTS : active_context;
    ack_reset_context = (address == ADDRESS_CONTEXT_RESET) ? value % CONTEXTS : -1;
    ack_limit = COMMAND_LIMIT;
    register_write(address, value);
  endtask

  task automatic measure_throughput(input int warmup, input int window, input string figure);
    real rate;
    wait_cycles(warmup);
    measure_done = 1'b0;
    measure_from = cycle + 2;
    measure_to = measure_from + window;
    wait (measure_done);
    rate = real'(measure_end - measure_base) / real'(window);
    $display("FIGURE %s %.3f", figure, rate);
    if (measure_end - measure_base < 4 * window - PORTS) begin
      fail($sformatf("%0d records in %0d cycles, below one per port every second cycle",
                     measure_end - measure_base, window));
    end
    for (int port = 0; port < port_total; port++) begin
      if (measure_port_end[port] - measure_port_base[port] > window / 2 + 1) begin
        fail($sformatf("port %0d accepted %0d records in %0d cycles, more than one every second cycle",
                       port, measure_port_end[port] - measure_port_base[port], window));
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    stop_offers();
    set_ready(READY_HIGH);
    wait_offers_taken(limit);
    waited = 0;
    while ((outstanding != 0 || tx_valid != '0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d records still have descriptors outstanding after %0d cycles", outstanding, limit));
      for (int rec = 0, shown = 0; rec < record_count && shown < 4; rec++) begin
        if (!record_lost[rec] && record_pending[rec][chosen(rec)] != 0) begin
          $display("  outstanding port %0d token %0d context %0d experts %h cycle %0d lanes %b ranks %0d %0d %0d %0d",
                   record_port[rec], record_token[rec][chosen(rec)], record_context[rec][chosen(rec)],
                   record_experts[rec], record_cycle[rec], record_pending[rec][chosen(rec)],
                   record_rank[rec][chosen(rec)][0], record_rank[rec][chosen(rec)][1],
                   record_rank[rec][chosen(rec)][2], record_rank[rec][chosen(rec)][3]);
          shown++;
        end
      end
    end
    wait_cycles(32);
    if (tx_valid != '0) begin
      fail($sformatf("tx_valid %b after drain", tx_valid));
    end
  endtask

  function automatic int count_pairs(input int epoch, input int context_number, input int dest,
                                     input int upto);
    int pairs;
    int choice;
    pairs = 0;
    for (int rec = 0; rec < record_count; rec++) begin
      choice = chosen(rec);
      if (record_lost[rec] || record_cycle[rec] > upto || record_epoch[rec][choice] != epoch
          || record_context[rec][choice] != 6'(context_number)) begin
        continue;
      end
      for (int lane = 0; lane < record_ranks[rec][choice]; lane++) begin
        if (int'(record_rank[rec][choice][lane]) == dest) begin
          pairs++;
        end
      end
    end
    return pairs;
  endfunction

  // Offsets of every (context, destination) are exactly 0 .. N-1
  function automatic void check_offsets();
    int pairs [int];
    int value;
    int count;
    int wanted;
    logic [15:0] step;
    logic [15:0] last_offset [int];
    int stream;
    int triple;
    int choice;
    int reported;
    for (int rec = 0; rec < record_count; rec++) begin
      choice = chosen(rec);
      if (record_lost[rec] || record_choice[rec] < 0) begin
        continue;
      end
      for (int lane = 0; lane < record_ranks[rec][choice]; lane++) begin
        triple = triple_key(record_epoch[rec][choice], record_context[rec][choice],
                            record_rank[rec][choice][lane]);
        if (!pairs.exists(triple)) begin
          pairs[triple] = 0;
        end
        pairs[triple]++;
      end
    end
    // per port and destination the offsets grow with the token index
    reported = 0;
    for (int rec = 0; rec < record_count; rec++) begin
      choice = chosen(rec);
      if (record_lost[rec] || record_choice[rec] < 0 || record_pending[rec][choice] != 0) begin
        continue;
      end
      for (int lane = 0; lane < record_ranks[rec][choice]; lane++) begin
        stream = {record_port[rec][2:0], 12'(record_epoch[rec][choice]), record_context[rec][choice],
                  record_rank[rec][choice][lane]};
        if (last_offset.exists(stream)) begin
          step = record_offset[rec][lane] - last_offset[stream];
          if ((step == 0 || step[15]) && reported < 4) begin
            fail($sformatf("port %0d dest %0d: token %0d got offset %0d after an earlier token got %0d",
                           record_port[rec], record_rank[rec][choice][lane], record_token[rec][choice],
                           record_offset[rec][lane], last_offset[stream]));
            reported++;
          end
        end
        last_offset[stream] = record_offset[rec][lane];
      end
    end

    // every value 0 .. N-1 modulo 2^16 as often as the count allows
    reported = 0;
    foreach (pairs[key]) begin
      if (epoch_cut.exists(key >> 11) || reported >= 4) begin
        continue;
      end
      if (!offset_count.exists(key) || offset_count[key] != pairs[key]) begin
        fail($sformatf("context %0d dest %0d: %0d pairs but %0d offsets delivered",
                       (key >> 5) % 64, key % 32, pairs[key],
                       offset_count.exists(key) ? offset_count[key] : 0));
        reported++;
      end
    end
    foreach (offset_hits[key]) begin
      triple = int'(key >> 16);
      value = int'(key % 65536);
      if (epoch_cut.exists(triple >> 11) || reported >= 8) begin
        continue;
      end
      count = pairs.exists(triple) ? pairs[triple] : 0;
      wanted = (value < count) ? (count - 1 - value) / 65536 + 1 : 0;
      if (offset_hits[key] != wanted) begin
        fail($sformatf("context %0d dest %0d: offset %0d delivered %0d times, expected %0d of %0d pairs",
                       (triple >> 5) % 64, triple % 32, value, offset_hits[key], wanted, count));
        reported++;
      end
    end
  endfunction

  task automatic check_port_status(input int port, input bit all_counters);
    logic [15:0] base;
    base = ADDRESS_PORT_STATUS + 16'(16 * port);
    register_check(base + STATUS_TOKENS, {16'd0, tokens_count[port]}, $sformatf("port %0d TOKENS", port));
    register_check(base + STATUS_DESCRIPTORS, {16'd0, descriptors_count[port]},
                   $sformatf("port %0d DESCRIPTORS", port));
    register_check(base + STATUS_BEATS, {16'd0, beats_count[port]}, $sformatf("port %0d BEATS", port));
    if (all_counters) begin
      register_check(base + STATUS_EXCESS_RANK, {16'd0, excess_count[port]},
                     $sformatf("port %0d EXCESS_RANK", port));
      register_check(base + STATUS_UNMAPPED_EXPERT, {16'd0, unmapped_count[port]},
                     $sformatf("port %0d UNMAPPED_EXPERT", port));
      register_check(base + STATUS_EMPTY_TOKEN, {16'd0, empty_count[port]},
                     $sformatf("port %0d EMPTY_TOKEN", port));
      register_check(base + STATUS_PORT_STATE, 0, $sformatf("port %0d PORT_STATE", port));
    end
  endtask

  task automatic check_error_counters(input int port);
    logic [15:0] base;
    base = ADDRESS_PORT_STATUS + 16'(16 * port);
    register_check(base + STATUS_TOKENS, {16'd0, tokens_count[port]}, $sformatf("port %0d TOKENS", port));
    register_check(base + STATUS_EXCESS_RANK, {16'd0, excess_count[port]}, $sformatf("port %0d EXCESS_RANK", port));
    register_check(base + STATUS_UNMAPPED_EXPERT, {16'd0, unmapped_count[port]},
                   $sformatf("port %0d UNMAPPED_EXPERT", port));
    register_check(base + STATUS_EMPTY_TOKEN, {16'd0, empty_count[port]}, $sformatf("port %0d EMPTY_TOKEN", port));
  endtask

  task automatic check_counter(input int context_number, input int dest);
    int pairs;
    pairs = count_pairs(epoch_of[context_number], context_number, dest, cycle);
    register_check(ADDRESS_COUNTER + 16'(32 * context_number + dest), pairs % 65536,
                   $sformatf("COUNTER[%0d][%0d]", context_number, dest));
  endtask

  function automatic void report_statistics();
    int lost;
    lost = 0;
    for (int rec = 0; rec < record_count; rec++) begin
      if (record_lost[rec]) begin
        lost++;
      end
    end
    $display("records %0d (lost to reset %0d), beats %0d (short %0d), longest latency %0d cycles",
             record_count, lost, beats_total, short_beats, longest_latency);
    $display("context rebinds %0d, descriptors placed at acks %0d, race choices old %0d new %0d",
             rebound_records, placed_at_ack, race_choices[0], race_choices[1]);
  endfunction

  // PORT_STATUS depth: 0 none, 1 token, descriptor and beat counts of two ports, 2 every register
  // of half the ports and the error counters of the others
  int status_depth;

  // Each run reads the status of a few ports, a different set per run
  task automatic final_check();
    int first;
    check_offsets();
    if (output_changes == 0) begin
      fail("the output edge monitor saw no change of rx_ready or tx_valid");
    end
    register_check(ADDRESS_STATUS, 0, "STATUS after drain");
    first = seed % PORTS;
    if (first < 0) begin
      first = -first;
    end
    if (status_depth == 1) begin
      check_port_status(first, 1'b0);
      check_port_status((first + 5) % PORTS, 1'b0);
    end else if (status_depth > 1) begin
      for (int port = 0; port < port_total; port++) begin
        if (port % 2 == first % 2) begin
          check_port_status(port, 1'b1);
        end else begin
          check_error_counters(port);
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      check_counter(active_context, $urandom_range(DESTINATIONS - 1));
    end
    report_statistics();
  endtask

  task automatic start_traffic(input pattern_t kind);
    set_pattern(kind);
    set_ready(READY_HIGH);
    set_offers(OFFER_CONTINUOUS);
  endtask

  task automatic core_reset(input int low_cycles, input reset_fall_t fall);
    case (fall)
      FALL_BEFORE_CLK: begin
        @(posedge clk);
        #(period_ns - EDGE_LEAD_NS);
      end
      FALL_BEFORE_REG_CLK: begin
        @(posedge reg_clk);
        #(REGISTER_PERIOD_NS - EDGE_LEAD_NS);
      end
      default: begin
        @(posedge clk);
        #0.37;
      end
    endcase
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #0.41;
    rst_n = 1'b1;
    flush_for_core_reset();
  endtask

  // RUNS

  task automatic run_workload();
    load_tables(TABLE_RANDOM);
    set_timeout(TIMEOUT_FLOOR);
    for (int port = 0; port < port_total; port++) begin
      write_port_row(port, $urandom_range(ROWS - 1), random_row(0, DESTINATIONS));
    end
    start_traffic(PATTERN_RANDOM);
    measure_throughput(400, 2000, "sustained_tokens_per_cycle");
    drain(2000);
    status_depth = 1;
  endtask

  // FULL RATE STREAMS ON EVERY PORT

  localparam int QUEUE_ROUNDS = 8;
  localparam int QUEUE_FIRST_DEST = 8;
  localparam int QUEUE_DESTS = 16;
  localparam int QUEUE_TAIL = 171;          // records to destinations 0 to 7 after the four-rank record
  localparam int QUEUE_TIMEOUT = 1023;
  localparam int RANDOM_STREAM_RECORDS = 10000;
  localparam int RANDOM_STREAM_SEED = 233;  // the Release 1.0 RTL stalls record 2238 of it

  int stream_length [PORTS];

  function automatic logic [63:0] single_rank_record(input int rank);
    logic [63:0] experts;
    for (int i = 0; i < 8; i++) begin
      experts[8*i +: 8] = 8'(rank);
    end
    return experts;
  endfunction

  // Ranks in merge order, repeated over the eight experts
  function automatic logic [63:0] ranks_record(input int count, input int first, input int second,
                                                input int third, input int fourth);
    logic [63:0] experts;
    int ranks [4];
    ranks = '{first, second, third, fourth};
    for (int i = 0; i < 8; i++) begin
      experts[8*i +: 8] = 8'(ranks[i % count]);
    end
    return experts;
  endfunction

  // Rows 0 to 7 only, which hold every expert below 32
  task automatic load_expert_rows();
    logic [27:0] row;
    for (int row_number = 0; row_number < DESTINATIONS / 4; row_number++) begin
      row = expert_row(row_number, 0);
      register_write(ADDRESS_BROADCAST + 16'(row_number), {4'd0, row});
      for (int port = 0; port < port_total; port++) begin
        table_rows[port][row_number] = row;
      end
    end
  endtask

  // Every port offers its own script in every cycle, and every record must follow the one
  // before on its port by exactly two cycles (interface, Valid and ready)
  task automatic run_streams();
    int longest;
    set_ready(READY_HIGH);
    longest = 0;
    for (int port = 0; port < port_total; port++) begin
      stream_length[port] = script[port].size();
      stream_records[port] = 0;
      stream_longest_gap[port] = 0;
      longest = (stream_length[port] > longest) ? stream_length[port] : longest;
    end
    stream_watch = '1;
    set_offers(OFFER_SCRIPT);
    wait_offers_taken(4 * longest + 200);
    stream_watch = '0;
    for (int port = 0; port < port_total; port++) begin
      $display("port %0d took %0d stream records, longest gap %0d cycles", port, stream_records[port],
               stream_longest_gap[port]);
      if (stream_records[port] != stream_length[port]) begin
        fail($sformatf("port %0d took %0d of its %0d stream records", port, stream_records[port],
                       stream_length[port]));
      end
    end
  endtask

  // Each destination's first descriptor takes the lowest bank and the rest follow it, so eight
  // rounds over destinations 8 to 23 keep all of them in bank 0. The eighth round fills sixteen
  // bank 0 regions within 32 cycles, and bank 0 reads them one at a time. The next record has
  // ranks 20 to 23, which need four banks while their bank 0 regions still wait for their reads,
  // and records to destinations 0 to 7 follow it. At TIMEOUT 1023 every round ends by count.
  task automatic bank_queue_stream();
    load_expert_rows();
    set_timeout(QUEUE_TIMEOUT);
    for (int port = 0; port < port_total; port++) begin
      for (int record_number = 0; record_number < QUEUE_ROUNDS * QUEUE_DESTS; record_number++) begin
        script[port].push_back(single_rank_record(QUEUE_FIRST_DEST + record_number % QUEUE_DESTS));
      end
      script[port].push_back(ranks_record(4, 20, 21, 22, 23));
      for (int record_number = 0; record_number < QUEUE_TAIL; record_number++) begin
        script[port].push_back(single_rank_record(record_number % 8));
      end
    end
    run_streams();
    drain(timeout_value + 500);
  endtask

  // Records of three ranks in which each of destinations 8 to 23 comes first, second and third in
  // turn, so that every one of them keeps a region in each of banks 0, 1 and 2. At the end of a
  // round rank 25 comes first and then second, and rank 24 first. The eighth round fills all
  // these regions within 36 cycles and the three read streams fall behind, so the last to fill
  // are still closed when three split records follow. Ranks 24, 25 and 23 can then take only
  // banks 1, 2 and 3 in that order, which sets rank 22 aside. In the next two records ranks 21,
  // 20, 19 and 18 have only bank 3 free, which sets aside rank 20 beside the fresh rank 26 and
  // rank 18 behind rank 19.
  localparam int SPLIT_ONE_BANK_RANK = 24;
  localparam int SPLIT_TWO_BANK_RANK = 25;
  localparam int SPLIT_FRESH_RANK = 26;
  localparam int SPLIT_TAIL = 64;

  task automatic split_queue_stream();
    int rank [QUEUE_DESTS];
    load_expert_rows();
    set_timeout(QUEUE_TIMEOUT);
    for (int j = 0; j < QUEUE_DESTS; j++) begin
      rank[j] = QUEUE_FIRST_DEST + j;
    end
    for (int port = 0; port < port_total; port++) begin
      for (int round = 0; round < QUEUE_ROUNDS; round++) begin
        script[port].push_back(ranks_record(1, rank[0], 0, 0, 0));
        script[port].push_back(ranks_record(2, rank[1], rank[0], 0, 0));
        for (int j = 2; j < QUEUE_DESTS; j++) begin
          script[port].push_back(ranks_record(3, rank[j], rank[j - 1], rank[j - 2], 0));
        end
        script[port].push_back(ranks_record(3, SPLIT_TWO_BANK_RANK, rank[15], rank[14], 0));
        script[port].push_back(ranks_record(3, SPLIT_ONE_BANK_RANK, SPLIT_TWO_BANK_RANK, rank[15], 0));
      end
      script[port].push_back(ranks_record(4, SPLIT_ONE_BANK_RANK, SPLIT_TWO_BANK_RANK, rank[15], rank[14]));
      script[port].push_back(ranks_record(3, rank[13], SPLIT_FRESH_RANK, rank[12], 0));
      script[port].push_back(ranks_record(2, rank[11], rank[10], 0, 0));
      for (int record_number = 0; record_number < SPLIT_TAIL; record_number++) begin
        script[port].push_back(single_rank_record(record_number % 8));
      end
    end
    run_streams();
    drain(timeout_value + 500);
  endtask

  // Two-rank records step round destinations 8 to 23, naming each destination second and then
  // first, and the first rank of a record takes the fuller of its bank 0 and bank 1 regions. Seven
  // rounds less their last record leave seven reservations in each of these regions, six in bank 1
  // of destination 23, and nothing in banks 2 and 3. Sixteen records then name each pair of
  // neighbours in both orders and fill the regions about one per cycle, destinations 20 to 23
  // last, while banks 0 and 1 each read theirs one at a time in destination order. Ranks 20, 21
  // and 22 of the next record so find only banks 2 and 3 open, and the port keeps its rate only
  // if the record's ranks use both its request cycles. No round times out while the stream runs.
  localparam int TWO_BANK_ROUNDS = 7;
  localparam int TWO_BANK_FRESH_RANK = 0;
  localparam int TWO_BANK_TAIL = 64;

  task automatic two_bank_queue_stream();
    int rank [QUEUE_DESTS];
    load_expert_rows();
    set_timeout(QUEUE_TIMEOUT);
    for (int j = 0; j < QUEUE_DESTS; j++) begin
      rank[j] = QUEUE_FIRST_DEST + j;
    end
    for (int port = 0; port < port_total; port++) begin
      // pairs round the destinations
      script[port].push_back(ranks_record(1, rank[0], 0, 0, 0));
      for (int step = 0; step < TWO_BANK_ROUNDS * QUEUE_DESTS - 1; step++) begin
        script[port].push_back(ranks_record(2, rank[(step + 1) % QUEUE_DESTS], rank[step % QUEUE_DESTS],
                                            0, 0));
      end

      // neighbours in both orders
      for (int j = 0; j < QUEUE_DESTS; j += 2) begin
        script[port].push_back(ranks_record(2, rank[j], rank[j + 1], 0, 0));
        script[port].push_back(ranks_record(2, rank[j + 1], rank[j], 0, 0));
      end

      // three ranks for two banks
      script[port].push_back(ranks_record(4, rank[12], rank[13], rank[14], TWO_BANK_FRESH_RANK));
      for (int record_number = 0; record_number < TWO_BANK_TAIL; record_number++) begin
        script[port].push_back(single_rank_record(record_number % 8));
      end
    end
    run_streams();
    drain(timeout_value + 500);
  endtask

  // Half the records name eight random experts, half four distinct random ranks. Port p draws its
  // stream from the seed plus p, so port 0 has the stream that stalled Release 1.0. +stream_seed
  // replaces the seed.
  task automatic random_stream();
    int stream_seed;
    int ranks [4];
    bit repeated;
    logic [63:0] experts;
    if (!$value$plusargs("stream_seed=%d", stream_seed)) begin
      stream_seed = RANDOM_STREAM_SEED;
    end
    $display("random streams on every port, seed %0d", stream_seed);
    load_expert_rows();
    set_timeout(TIMEOUT_RESET);
    for (int port = 0; port < port_total; port++) begin
      void'($urandom(stream_seed + port));
      for (int record_number = 0; record_number < RANDOM_STREAM_RECORDS; record_number++) begin
        if ($urandom_range(1) == 0) begin
          for (int i = 0; i < 8; i++) begin
            experts[8*i +: 8] = 8'($urandom_range(DESTINATIONS - 1));
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            do begin
              ranks[k] = $urandom_range(DESTINATIONS - 1);
              repeated = 1'b0;
              for (int j = 0; j < k; j++) begin
                if (ranks[j] == ranks[k]) begin
                  repeated = 1'b1;
                end
              end
            end while (repeated);
          end
          experts = ranks_record(4, ranks[0], ranks[1], ranks[2], ranks[3]);
        end
        script[port].push_back(experts);
      end
    end
    run_streams();
    drain(timeout_value + 500);
  endtask

  task automatic run_single_destination();
    single_rank = $urandom_range(DESTINATIONS - 1);
    load_tables(TABLE_SINGLE);
    start_traffic(PATTERN_RANDOM);
    measure_throughput(400, 2000, "single_destination_tokens_per_cycle");
    // One rank per token always takes the fullest open region, so while records keep coming every
    // region fills to eight long before TIMEOUT. Only the last regions of the drain time out.
    if (short_beats != 0) begin
      fail($sformatf("%0d beats of fewer than eight descriptors while one destination streams", short_beats));
    end
    drain(2000);
    check_counter(0, single_rank);
    random_stream();
    status_depth = 0;
  endtask

  // A token's fourth rank takes bank 3 only when its first three hold banks 0 to 2, so random
  // traffic rarely fills a bank 3 region to eight and its rounds end by timeout, long after the
  // last write. Here one row gives ranks 30, 6, 14 and 22 in merge order, and every round of
  // eight tokens closes the region of rank 22 in bank 3 by count, while its last descriptors
  // are still on the way. Rounds start at least 16 cycles apart so the four regions are read
  // before the next one, and the random part of the gap moves the round against the read.
  localparam int BANK_THREE_ROW = 62;
  localparam int BANK_THREE_ROUNDS = 16;

  task automatic bank_three_rounds();
    logic [27:0] row;
    logic [63:0] experts;
    row = {entry(1, 22), entry(1, 14), entry(1, 6), entry(1, 30)};
    register_write(ADDRESS_BROADCAST + 16'(BANK_THREE_ROW), {4'd0, row});
    for (int port = 0; port < port_total; port++) begin
      table_rows[port][BANK_THREE_ROW] = row;
    end
    for (int i = 0; i < 8; i++) begin
      experts[8*i +: 8] = {6'(BANK_THREE_ROW), 2'(i)};
    end
    set_ready(READY_HIGH);
    for (int round = 0; round < BANK_THREE_ROUNDS; round++) begin
      for (int token = 0; token < 8; token++) begin
        for (int port = 0; port < port_total; port++) begin
          offer_record(port, experts);
        end
        wait_offers_taken(100);
      end
      wait_cycles(16 + $urandom_range(15));
    end
    drain(timeout_value + 300);
  endtask

  // Two ranks whose merge order alternates from token to token. After the first token each rank
  // finds its most reserved region in its own bank, so they never compete, and eight tokens leave
  // as two full beats well before TIMEOUT. A choice that ignores the preference splits them.
  localparam int APART_ROW = 61;
  localparam int APART_TOKENS = 8;

  function automatic logic [63:0] apart_record(input bit second_first);
    logic [63:0] experts;
    experts[7:0] = {6'(APART_ROW), 1'b0, second_first};
    experts[15:8] = {6'(APART_ROW), 1'b0, !second_first};
    for (int i = 2; i < 8; i++) begin
      experts[8*i +: 8] = {6'(APART_ROW), 2'($urandom_range(3))};
    end
    return experts;
  endfunction

  task automatic preferred_banks_apart();
    int first_rank;
    int second_rank;
    logic [27:0] row;
    logic [15:0] beats_before [PORTS];
    logic [15:0] descriptors_before [PORTS];
    int beats;
    int descriptors;
    int opened;
    first_rank = $urandom_range(DESTINATIONS - 1);
    second_rank = (first_rank + 1 + $urandom_range(DESTINATIONS - 2)) % DESTINATIONS;
    row = {entry(1, second_rank), entry(1, first_rank), entry(1, second_rank), entry(1, first_rank)};
    register_write(ADDRESS_BROADCAST + 16'(APART_ROW), {4'd0, row});
    for (int port = 0; port < port_total; port++) begin
      table_rows[port][APART_ROW] = row;
      beats_before[port] = beats_count[port];
      descriptors_before[port] = descriptors_count[port];
    end
    set_ready(READY_HIGH);

    // merge order alternating
    opened = cycle;
    for (int token = 0; token < APART_TOKENS; token++) begin
      for (int port = 0; port < port_total; port++) begin
        offer_record(port, apart_record(token % 2 == 1));
      end
      wait_offers_taken(100);
    end

    // both regions sent by count
    while (outstanding != 0 && cycle - opened < timeout_value) begin
      @(posedge clk);
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d records to dests %0d and %0d still outstanding %0d cycles after the first offer, where each rank keeps the bank it took first and both regions leave full by count",
                     outstanding, first_rank, second_rank, timeout_value));
    end
    drain(timeout_value + 300);

    // two full beats per port
    for (int port = 0; port < port_total; port++) begin
      beats = int'(beats_count[port] - beats_before[port]);
      descriptors = int'(descriptors_count[port] - descriptors_before[port]);
      if (beats != 2 || descriptors != 2 * APART_TOKENS) begin
        fail($sformatf("port %0d sent %0d descriptors to dests %0d and %0d in %0d beats, expected two beats of eight since neither rank may leave its preferred bank",
                       port, descriptors, first_rank, second_rank, beats));
      end
    end
  endtask

  // Within a round every rank keeps its fullest region, whatever its place in the merge order,
  // since its regions in the other banks are still empty. The first record of a round spreads
  // four fresh ranks over the four banks, and seven more name the same ranks in other orders,
  // so that the ranks take each assignment to banks in turn and all 24 come up in four rounds.
  // A fifth round does the same with three ranks. Each round leaves as one full beat per rank
  // and port, by count and long before TIMEOUT.
  localparam int ORDER_ROW = 60;
  localparam int ORDER_ROUNDS = 5;
  localparam int ORDER_TOKENS = 8;

  // Permutation number of count elements in lexicographic order
  function automatic void nth_order(input int count, input int number, output int order [4]);
    bit used [4];
    int place_value;
    int skip;
    place_value = 1;
    for (int k = 2; k < count; k++) begin
      place_value = place_value * k;
    end
    used = '{default: 0};
    for (int lane = 0; lane < count; lane++) begin
      skip = number / place_value;
      number = number % place_value;
      place_value = (lane + 1 < count) ? place_value / (count - 1 - lane) : 1;
      for (int k = 0; k < count; k++) begin
        if (!used[k]) begin
          if (skip == 0) begin
            order[lane] = k;
            used[k] = 1'b1;
            break;
          end
          skip--;
        end
      end
    end
    for (int lane = count; lane < 4; lane++) begin
      order[lane] = 0;
    end
  endfunction

  task automatic preferred_banks_in_every_order();
    int ranks [4];
    int count;
    int order [4];
    string names;
    bit repeated;
    logic [27:0] row;
    logic [63:0] experts;
    logic [15:0] beats_before [PORTS];
    logic [15:0] descriptors_before [PORTS];
    int beats;
    int descriptors;
    int opened;
    set_ready(READY_HIGH);
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      count = (round < ORDER_ROUNDS - 1) ? 4 : 3;
      for (int k = 0; k < 4; k++) begin
        do begin
          ranks[k] = $urandom_range(DESTINATIONS - 1);
          repeated = 1'b0;
          for (int j = 0; j < k; j++) begin
            if (ranks[j] == ranks[k]) begin
              repeated = 1'b1;
            end
          end
        end while (repeated);
      end
      row = {entry(1, ranks[3]), entry(1, ranks[2]), entry(1, ranks[1]), entry(1, ranks[0])};
      register_write(ADDRESS_BROADCAST + 16'(ORDER_ROW), {4'd0, row});
      for (int port = 0; port < port_total; port++) begin
        table_rows[port][ORDER_ROW] = row;
        beats_before[port] = beats_count[port];
        descriptors_before[port] = descriptors_count[port];
      end

      // ranks spread, then asked in other orders
      opened = cycle;
      for (int token = 0; token < ORDER_TOKENS; token++) begin
        if (token == 0) begin
          nth_order(count, 0, order);
        end else if (count == 4) begin
          nth_order(count, ((ORDER_TOKENS - 1) * round + token - 1) % 24, order);
        end else begin
          nth_order(count, (token - 1) % 6, order);
        end
        for (int i = 0; i < 8; i++) begin
          experts[8*i +: 8] = {6'(ORDER_ROW), 2'(order[i % count])};
        end
        for (int port = 0; port < port_total; port++) begin
          offer_record(port, experts);
        end
        wait_offers_taken(100);
      end

      // every region sent by count
      while (outstanding != 0 && cycle - opened < timeout_value) begin
        @(posedge clk);
      end
      if (outstanding != 0) begin
        fail($sformatf("%0d records of %0d ranks still outstanding %0d cycles after the first offer, where each rank keeps its fullest region and every region leaves full by count",
                       outstanding, count, timeout_value));
      end
      drain(timeout_value + 300);

      // one full beat per rank
      names = $sformatf("%0d", ranks[0]);
      for (int k = 1; k < count; k++) begin
        names = {names, $sformatf(" %0d", ranks[k])};
      end
      for (int port = 0; port < port_total; port++) begin
        beats = int'(beats_count[port] - beats_before[port]);
        descriptors = int'(descriptors_count[port] - descriptors_before[port]);
        if (beats != count || descriptors != count * ORDER_TOKENS) begin
          fail($sformatf("port %0d sent %0d descriptors to dests %s in %0d beats, expected %0d beats of eight since no rank may leave its fullest region",
                         port, descriptors, names, beats, count));
        end
      end
    end
  endtask

  task automatic run_four_destinations();
    // four distinct ranks, one per table entry
    four_ranks[0] = $urandom_range(DESTINATIONS - 1);
    for (int j = 1; j < 4; j++) begin
      four_ranks[j] = (four_ranks[j - 1] + 1 + $urandom_range(6)) % DESTINATIONS;
    end
    load_tables(TABLE_FOUR);
    start_traffic(PATTERN_FOUR);
    measure_throughput(400, 2000, "four_destinations_tokens_per_cycle");
    drain(2000);
    bank_three_rounds();
    preferred_banks_apart();
    preferred_banks_in_every_order();
    bank_queue_stream();
    split_queue_stream();
    two_bank_queue_stream();
    status_depth = 0;
  endtask

  task automatic run_idle();
    logic [31:0] data;
    load_tables(TABLE_ROW_RANK);

    // last beats held by backpressure across the idle point
    start_traffic(PATTERN_RANDOM);
    wait_cycles(300);
    set_ready(READY_LOW);
    wait_cycles(40);
    stop_offers();
    wait_offers_taken(400);
    wait_cycles(timeout_value + 300);
    set_ready(READY_HIGH);
    drain(timeout_value + 500);

    // lone record after an idle gap
    latency_limit_on = 1'b1;
    wait_cycles(200);
    offer_record(5, row_record(9));
    wait_offers_taken(100);
    $display("lone record after idle waited %0d cycles for rx_ready", accept_wait[5]);
    if (accept_wait[5] != ROOT_WAKE_CYCLES) begin
      fail($sformatf("lone record after idle waited %0d cycles for rx_ready, expected %0d", accept_wait[5],
                     ROOT_WAKE_CYCLES));
    end
    drain(timeout_value + 200);

    // register read while idle
    wait_cycles(200);
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT while idle");
    register_check(ADDRESS_TABLE + 16'(256 * 3 + 20), {4'd0, table_rows[3][20]}, "table row while idle");
    register_check(ADDRESS_STATUS, 0, "STATUS while idle");
    latency_limit_on = 1'b0;

    // a quiet port beside busy ones, where only its own partition gate can close
    for (int port = 0; port < port_total - 1; port++) begin
      offer_mode[port] = OFFER_CONTINUOUS;
    end
    wait_cycles(100);
    offer_record(7, row_record(9));
    for (int waited = 0; waited < 100 && (offer_mode[7] == OFFER_ONE || rx_valid[7]); waited++) begin
      @(posedge clk);
    end
    if (offer_mode[7] == OFFER_ONE || rx_valid[7]) begin
      fail("record on a quiet port not accepted within 100 cycles");
    end
    $display("record on a quiet port beside busy ones waited %0d cycles for rx_ready", accept_wait[7]);
    if (accept_wait[7] != PARTITION_WAKE_CYCLES) begin
      fail($sformatf("record on a quiet port beside busy ones waited %0d cycles for rx_ready, expected %0d",
                     accept_wait[7], PARTITION_WAKE_CYCLES));
    end
    drain(timeout_value + 300);

    // state that a lost reset would keep
    context_command(ADDRESS_ACTIVE_CONTEXT, 4);
    set_timeout(300);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(150);
    drain(timeout_value + 500);
    register_check(ADDRESS_COUNTER + 16'(32 * 4 + 3), count_pairs(epoch_of[4], 4, 3, cycle),
                   "COUNTER[4][3] before reset");

    // core reset while gated, then a record and a read in the first cycle after it
    wait_cycles(200);
    core_reset(20, FALL_MID_CYCLE);
    offer_record(1, row_record(12));
    register_check(ADDRESS_ACTIVE_CONTEXT, 0, "ACTIVE_CONTEXT after reset while idle");
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after reset while idle");
    register_check(ADDRESS_COUNTER + 16'(32 * 4 + 3), 0, "COUNTER[4][3] after reset while idle");
    wait_offers_taken(400);
    drain(timeout_value + 300);
    status_depth = 1;
  endtask

  // R2-2: one port on one destination. tx_ready drops at a different point of the 16-cycle fill
  // of a region each time and stays low past the point where the beat buffers are loaded and
  // full regions wait for their reads, so the port stalls on decided regions before it resumes.
  task automatic single_port_hold(input int port, input int rank);
    int holds;
    int stalled;
    write_port_row(port, 50, uniform_row(rank));
    pattern_row[port] = 50;
    pattern[port] = PATTERN_ROW;
    ready_mode[port] = READY_HIGH;
    offer_mode[port] = OFFER_CONTINUOUS;
    stalled = stall_cycles[port];
    holds = 8;
    for (int hold = 0; hold < holds; hold++) begin
      wait_cycles(24 + 7 * hold);
      ready_mode[port] = READY_LOW;
      wait_cycles(40 + 16 * hold);
      ready_mode[port] = READY_HIGH;
    end
    drain(timeout_value + 500);
    if (stall_cycles[port] == stalled) begin
      fail($sformatf("port %0d never stalled on waiting regions while tx_ready was low", port));
    end
  endtask

  // A rank takes the open region with the most reserved slots, ties to the lower bank. With
  // tx_ready low, three rounds of eight on one destination fill the output register, a beat buffer
  // and a decided region that may not reopen, so three more records open a round in another bank.
  // Once the held beats are out, the first region is open again and empty, and the next five
  // records must still join the round of three. Every beat then carries eight, and that round
  // leaves by count, long before its TIMEOUT.
  localparam int FULLEST_ROW = 51;

  task automatic offer_on_every_port(input int records);
    for (int i = 0; i < records; i++) begin
      for (int port = 0; port < port_total; port++) begin
        offer_record(port, row_record(FULLEST_ROW));
      end
      wait_offers_taken(100);
    end
  endtask

  task automatic fullest_region_first();
    int rank;
    int short_before;
    int partial_cycle;
    int waited;
    rank = $urandom_range(DESTINATIONS - 1);
    register_write(ADDRESS_BROADCAST + 16'(FULLEST_ROW), {4'd0, uniform_row(rank)});
    for (int port = 0; port < port_total; port++) begin
      table_rows[port][FULLEST_ROW] = uniform_row(rank);
    end
    short_before = short_beats;

    // three full rounds held back
    set_ready(READY_LOW);
    for (int round = 0; round < 3; round++) begin
      offer_on_every_port(8);
      wait_cycles(32);
    end

    // a partial round elsewhere
    partial_cycle = cycle;
    offer_on_every_port(3);
    wait_cycles(32);

    // held beats out
    set_ready(READY_HIGH);
    waited = 0;
    while (outstanding != 3 * port_total && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != 3 * port_total) begin
      fail($sformatf("%0d records outstanding after the held rounds of eight, expected %0d", outstanding,
                     3 * port_total));
    end

    // five records fill the partial round
    offer_on_every_port(5);
    while (outstanding != 0 && cycle - partial_cycle < timeout_value) begin
      @(posedge clk);
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d records of dest %0d not sent %0d cycles after their round opened, so the round of three did not fill to eight",
                     outstanding, rank, timeout_value));
    end
    drain(timeout_value + 300);
    if (short_beats != short_before) begin
      fail($sformatf("%0d beats of fewer than eight to dest %0d, where every round fills the fullest region",
                     short_beats - short_before, rank));
    end
  endtask

  task automatic run_backpressure();
    load_tables(TABLE_RANDOM);
    set_pattern(PATTERN_RANDOM);
    ready_span = 24;
    set_ready(READY_RANDOM);
    set_offers(OFFER_CONTINUOUS);
    wait_cycles(1500);
    set_ready(READY_LOW);
    wait_cycles(300);
    ready_span = 6;
    set_ready(READY_RANDOM);
    wait_cycles(1000);
    drain(2000);
    single_port_hold(3, $urandom_range(DESTINATIONS - 1));
    fullest_region_first();
    status_depth = 1;
  endtask

  // rows 3 and 11 give no rank, row 40 only valid ranks
  int empty_sequence [8] = '{40, 3, 40, 11, 3, 40, 11, 40};
  int sequence_length;

  task automatic run_errors();
    load_tables(TABLE_ERRORS);
    start_traffic(PATTERN_ERRORS);
    wait_cycles(1200);
    drain(2000);

    // empty tokens between ordinary ones still advance the token index
    offer_record(0, row_record(20));
    wait_offers_taken(100);
    offer_record(0, row_record(3));
    wait_offers_taken(100);
    offer_record(0, row_record(11));
    wait_offers_taken(100);
    offer_record(0, row_record(30));
    wait_offers_taken(100);

    // R2-6: records without a rank directly followed by records with ranks, on two ports
    for (int port = 0; port < port_total; port += 5) begin
      write_port_row(port, 40, random_row(0, DESTINATIONS));
    end
    sequence_length = 8;
    for (int step = 0; step < sequence_length; step++) begin
      offer_record(0, row_record(empty_sequence[step]));
      offer_record(5, row_record(empty_sequence[sequence_length - 1 - step]));
      wait_offers_taken(100);
    end
    drain(timeout_value + 300);

    status_depth = 2;
  endtask

  // Commands land with tx_ready low, so they wait for held beats while records keep arriving
  task automatic command_in_traffic(input logic [15:0] address, input int value);
    set_ready(READY_LOW);
    wait_cycles(30);
    ready_release_cycle = cycle + 150;
    context_command(address, value);
    if (window_old_records == 0) begin
      fail("no record accepted after the command's request completed under the old context");
    end
    wait_cycles(200 + $urandom_range(100));
  endtask

  // Context commands back to back in traffic, each request raised in the first reg_clk cycle after
  // the previous reg_ack has fallen, so every command reaches the command logic as soon after the
  // previous one as the four-phase handshake allows. Each is carried out in order: records accepted
  // before its pause complete under the context before it, records after it use the new context
  // (cleared counters after a reset of the active one) from token index 0.
  task automatic back_to_back_commands();
    start_traffic(PATTERN_RANDOM);
    wait_cycles(100);
    context_command(ADDRESS_ACTIVE_CONTEXT, 12);
    context_command(ADDRESS_CONTEXT_RESET, 12);
    context_command(ADDRESS_ACTIVE_CONTEXT, 12);
    context_command(ADDRESS_CONTEXT_RESET, 40);
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
    register_check(ADDRESS_ACTIVE_CONTEXT, 0, "ACTIVE_CONTEXT after commands back to back");
    wait_cycles(50);
    drain(timeout_value + 500);
    for (int i = 0; i < 2; i++) begin
      check_counter(12, $urandom_range(DESTINATIONS - 1));
    end
    check_counter(40, $urandom_range(DESTINATIONS - 1));
  endtask

  task automatic run_context();
    load_tables(TABLE_RANDOM);
    set_timeout(TIMEOUT_FLOOR);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(300);
    command_in_traffic(ADDRESS_ACTIVE_CONTEXT, 7);
    command_in_traffic(ADDRESS_CONTEXT_RESET, 7);
    command_in_traffic(ADDRESS_ACTIVE_CONTEXT, 0);
    command_in_traffic(ADDRESS_CONTEXT_RESET, 7);
    command_in_traffic(ADDRESS_ACTIVE_CONTEXT, 0);
    command_in_traffic(ADDRESS_ACTIVE_CONTEXT, 7);
    drain(timeout_value + 500);
    back_to_back_commands();
    for (int i = 0; i < 4; i++) begin
      check_counter(0, $urandom_range(DESTINATIONS - 1));
    end
    status_depth = 1;
  endtask

  // The read is judged by when reg_ack rose: before the reset took hold it returns the old value,
  // after the reset ended the access is carried out again.
  task automatic access_across_core_reset(input bit write, input logic [15:0] address,
                                          input logic [31:0] data, input int delay,
                                          input logic [31:0] value_before, input logic [31:0] value_after,
                                          output bit early);
    realtime fall_time;
    realtime rise_time;
    realtime seen_time;
    logic [31:0] seen_data;
    bit acknowledged;
    int waited;
    if ($realtime != register_idle_since) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fall_time = 1.0e9;
    rise_time = 1.0e9;
    fork
      begin
        wait_cycles(delay);
        #0.37;
        rst_n = 1'b0;
        fall_time = $realtime;
        wait_cycles(80);
        #0.41;
        rst_n = 1'b1;
        rise_time = $realtime;
        flush_for_core_reset();
      end
      begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (!reg_ack && waited < ack_limit);
        acknowledged = reg_ack;
        seen_time = $realtime;
        seen_data = reg_rdata;
        reg_req = 1'b0;
      end
    join
    if (!acknowledged) begin
      fail("no reg_ack for an access across a core reset");
    end
    waited = 0;
    while (reg_ack && waited < ack_limit) begin
      @(negedge reg_clk);
      waited++;
    end
    register_idle_since = $realtime;
    early = (seen_time < rise_time);
    if (early) begin
      $display("access to 0x%04h with a core reset %0d cycles after the request: reg_ack before the reset",
               address, delay);
    end else begin
      $display("access to 0x%04h with a core reset %0d cycles after the request: reg_ack after the reset",
               address, delay);
    end
    if (early && seen_time > fall_time + 10.0 * REGISTER_SETTLE_CYCLES) begin
      fail("reg_ack completed while the core was in reset");
    end
    if (!write) begin
      if (early && seen_data !== value_before) begin
        fail($sformatf("read completed before reset returns 0x%08h, expected 0x%08h",
                       seen_data, value_before));
      end
      if (!early && seen_data !== value_after) begin
        fail($sformatf("read completed after reset returns 0x%08h, expected 0x%08h", seen_data, value_after));
      end
    end
  endtask

  // The master keeps reg_req high after reg_ack, so the reset drops reg_ack and the read runs again
  task automatic held_ack_across_core_reset(input reset_fall_t fall);
    logic [31:0] first_data;
    int waited;
    if ($realtime != register_idle_since) begin
      @(negedge reg_clk);
    end
    reg_write = 1'b0;
    reg_addr = ADDRESS_TIMEOUT;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACCESS_LIMIT);
    first_data = reg_rdata;
    if (!reg_ack || first_data !== 32'd777) begin
      fail($sformatf("read of TIMEOUT before the reset: ack %0d data 0x%08h", reg_ack, first_data));
    end
    repeat (3) @(negedge reg_clk);
    if (!reg_ack) begin
      fail("reg_ack low before the core reset that should find it high");
    end
    core_reset(80, fall);
    waited = 0;
    while (reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    waited = 0;
    while (!reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack || reg_rdata !== TIMEOUT_RESET) begin
      fail($sformatf("held read of TIMEOUT after the reset: ack %0d data 0x%08h, expected 0x%08h",
                     reg_ack, reg_rdata, TIMEOUT_RESET));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    register_idle_since = $realtime;
  endtask

  // R2-5: after a core reset every context reads 0, and a switch away and back before any record
  // still starts the offsets at 0. Contexts 0 and 63 hold counts in the counter RAM beforehand.
  task automatic counters_across_core_reset();
    int dest;
    set_timeout(TIMEOUT_FLOOR);
    context_command(ADDRESS_ACTIVE_CONTEXT, 63);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(60);
    drain(timeout_value + 500);
    dest = -1;
    for (int d = 0; d < DESTINATIONS && dest < 0; d++) begin
      if (count_pairs(epoch_of[63], 63, d, cycle) > 0 && count_pairs(epoch_of[0], 0, d, cycle) > 0) begin
        dest = d;
      end
    end
    if (dest < 0) begin
      fail("no destination with counts in contexts 0 and 63 before the core reset");
      dest = 0;
    end
    check_counter(63, dest);
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
    check_counter(0, dest);

    core_reset(RESET_MINIMUM_CYCLES, FALL_MID_CYCLE);
    register_check(ADDRESS_COUNTER + 16'(dest), 0, "COUNTER of context 0 after core reset");
    register_check(ADDRESS_COUNTER + 16'(32 * 63 + dest), 0, "COUNTER of context 63 after core reset");
    for (int context_number = 1; context_number < context_total - 1; context_number += 8) begin
      register_check(ADDRESS_COUNTER + 16'(32 * context_number + (7 * context_number) % DESTINATIONS), 0,
                     $sformatf("COUNTER of context %0d after core reset", context_number));
    end

    // away and back before any record, then records in both contexts
    set_timeout(TIMEOUT_FLOOR);
    context_command(ADDRESS_ACTIVE_CONTEXT, 63);
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(40);
    drain(timeout_value + 500);
    check_counter(0, dest);
    context_command(ADDRESS_ACTIVE_CONTEXT, 63);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(40);
    drain(timeout_value + 500);
    check_counter(63, dest);
    check_offsets();
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
  endtask

  // A context switch raised in the first reg_clk cycle after a short core reset, while every port
  // offers records from the first cycle. The request crosses into clk during the counter sweep and
  // is carried out after the reset (interface, Resets): records accepted before its pause belong
  // to context 0 and complete there, records after it use context 21 from token index 0, the first
  // record is still taken within 128 cycles of the release, and reads right after the command's
  // ack see the new context and the TIMEOUT of reset.
  task automatic command_during_sweep();
    start_traffic(PATTERN_RANDOM);
    wait_cycles(40);
    core_reset(RESET_MINIMUM_CYCLES, FALL_MID_CYCLE);
    context_command(ADDRESS_ACTIVE_CONTEXT, 21);
    $display("switch raised in the counter sweep: acknowledged %0d cycles after the release, %0d records before its pause, first record %0d cycles after the release",
             access_ack_cycle - release_cycle, window_old_records,
             (first_accept_cycle < 0) ? -1 : first_accept_cycle - release_cycle);
    register_check(ADDRESS_ACTIVE_CONTEXT, 21, "ACTIVE_CONTEXT after a switch raised in the counter sweep");
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a switch raised in the counter sweep");
    wait_cycles(100);
    drain(timeout_value + 500);
    check_counter(21, $urandom_range(DESTINATIONS - 1));
    check_offsets();
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
  endtask

  task automatic run_core_reset();
    bit early;
    int resets;
    load_tables(TABLE_RANDOM);

    // counters of two contexts away from zero
    start_traffic(PATTERN_RANDOM);
    wait_cycles(200);
    drain(timeout_value + 500);
    context_command(ADDRESS_ACTIVE_CONTEXT, 9);
    set_timeout(300);
    start_traffic(PATTERN_RANDOM);
    wait_cycles(300);

    // core reset alone in mid-traffic
    core_reset(30, FALL_MID_CYCLE);
    register_check(ADDRESS_ACTIVE_CONTEXT, 0, "ACTIVE_CONTEXT after core reset");
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
    for (int i = 0; i < 3; i++) begin
      register_check(ADDRESS_COUNTER + 16'(32 * 9 + $urandom_range(DESTINATIONS - 1)), 0,
                     "COUNTER of context 9 after core reset");
    end
    wait_cycles(300);

    // shortest legal core reset with offset requests in flight, the first one just before a clk
    // edge while beats wait for tx_ready
    resets = 2;
    for (int i = 0; i < resets; i++) begin
      start_traffic(PATTERN_RANDOM);
      if (i == 0) begin
        set_ready(READY_LOW);
        for (int waited = 0; waited < 600 && tx_valid == '0; waited++) begin
          @(posedge clk);
        end
        if (tx_valid == '0) begin
          fail("no beat waiting for tx_ready before the core reset");
        end
      end
      wait_cycles(20 + $urandom_range(40));
      core_reset(RESET_MINIMUM_CYCLES, (i == 0) ? FALL_BEFORE_CLK : FALL_MID_CYCLE);
      wait_cycles(60);
      drain(timeout_value + 500);
      check_offsets();
    end
    counters_across_core_reset();
    start_traffic(PATTERN_RANDOM);

    // core reset during register accesses
    set_timeout(777);
    access_across_core_reset(1'b0, ADDRESS_TIMEOUT, 0, 3, 777, TIMEOUT_RESET, early);
    wait_cycles(100);
    set_timeout(777);
    access_across_core_reset(1'b0, ADDRESS_TIMEOUT, 0, 12, 777, TIMEOUT_RESET, early);
    wait_cycles(100);
    set_timeout(777);
    access_across_core_reset(1'b0, ADDRESS_TIMEOUT, 0, 22, 777, TIMEOUT_RESET, early);
    wait_cycles(100);
    access_across_core_reset(1'b1, ADDRESS_TIMEOUT, 600, 8, 0, 0, early);
    timeout_value = early ? TIMEOUT_RESET : 600;
    previous_timeout = TIMEOUT_RESET;
    timeout_change_cycle = cycle;
    register_check(ADDRESS_TIMEOUT, timeout_value, "TIMEOUT after a write across core reset");
    wait_cycles(100);
    set_timeout(777);
    held_ack_across_core_reset(FALL_MID_CYCLE);
    wait_cycles(100);
    set_timeout(777);
    held_ack_across_core_reset(FALL_BEFORE_REG_CLK);
    wait_cycles(200);
    drain(timeout_value + 500);
    command_during_sweep();
    status_depth = 1;
  endtask

  task automatic register_reset_pulse(input int low_cycles);
    @(negedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (low_cycles) @(negedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    register_idle_since = -1.0;
  endtask

  // Cut an access at a given reg_clk cycle, then write the same row and read it back
  task automatic cut_access(input bit write, input int port, input int row_number, input int cut_after);
    logic [27:0] previous_row;
    logic [27:0] written_row;
    logic [27:0] fresh_row;
    logic [31:0] data;
    previous_row = table_rows[port][row_number];
    written_row = random_row(0, DESTINATIONS);
    if ($realtime != register_idle_since) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = ADDRESS_TABLE + 16'(256 * port + row_number);
    reg_wdata = {4'd0, written_row};
    reg_req = 1'b1;
    repeat (cut_after) @(negedge reg_clk);
    register_reset_pulse(REGISTER_RESET_CYCLES);
    if (write) begin
      register_read(ADDRESS_TABLE + 16'(256 * port + row_number), data);
      if (data[27:0] !== previous_row && data[27:0] !== written_row) begin
        fail($sformatf("cut write left row 0x%07h, neither 0x%07h nor 0x%07h",
                       data[27:0], previous_row, written_row));
      end
      table_rows[port][row_number] = data[27:0];
    end
    fresh_row = random_row(0, DESTINATIONS);
    write_port_row(port, row_number, fresh_row);
    register_check(ADDRESS_TABLE + 16'(256 * port + row_number), {4'd0, fresh_row},
                   "row written right after register reset");
  endtask

  // A register reset cuts a context command held up by tx_ready. The first access after release
  // starts in the first reg_clk cycle; if it is the ID read, an acknowledge left over from the
  // cut command would end it early with the command's data.
  task automatic cut_context_command(input int value, input bit identify_first);
    logic [31:0] data;
    set_ready(READY_LOW);
    wait_cycles(30);
    ready_release_cycle = cycle + 200;
    open_window();
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDRESS_ACTIVE_CONTEXT;
    reg_wdata = 32'(value);
    reg_req = 1'b1;
    repeat (8) @(negedge reg_clk);
    register_reset_pulse(REGISTER_RESET_CYCLES);
    ack_limit = COMMAND_LIMIT;
    if (identify_first) begin
      register_check(ADDRESS_ID, ID_VALUE, "ID read as the first access after a cut command");
    end
    ack_limit = COMMAND_LIMIT;
    register_read(ADDRESS_ACTIVE_CONTEXT, data);
    if (data != active_context && data != value) begin
      fail($sformatf("ACTIVE_CONTEXT reads %0d after a command from %0d to %0d was cut", data,
                     active_context, value));
    end
    close_window(data == value, data, -1);
  endtask

  // reg_rst_n falls just before a reg_clk edge while reg_ack is high. reg_req stays high across
  // the reset, so the read is carried out again as a new access after release.
  task automatic register_reset_at_ack();
    int waited;
    if ($realtime != register_idle_since) begin
      @(negedge reg_clk);
    end
    reg_write = 1'b0;
    reg_addr = ADDRESS_TIMEOUT;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACCESS_LIMIT);
    @(posedge reg_clk);
    #(REGISTER_PERIOD_NS - EDGE_LEAD_NS);
    if (!reg_ack) begin
      fail("reg_ack low before the register reset that should find it high");
    end
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    waited = 0;
    while (!reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack || reg_rdata !== 32'(timeout_value)) begin
      fail($sformatf("read held across a register reset: ack %0d data 0x%08h, expected 0x%08h",
                     reg_ack, reg_rdata, timeout_value));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    register_idle_since = $realtime;
  endtask

  task automatic run_register_reset();
    int commands;
    avoid_row_first = 63;
    avoid_row_second = 63;
    load_tables(TABLE_RANDOM);
    start_traffic(PATTERN_AVOID);
    wait_cycles(200);

    // register reset alone in mid-traffic
    register_reset_pulse(REGISTER_RESET_CYCLES);
    write_port_row(2, 63, random_row(0, DESTINATIONS));
    register_check(ADDRESS_TABLE + 16'(256 * 2 + 63), {4'd0, table_rows[2][63]},
                   "row written right after register reset");

    register_reset_at_ack();

    // register reset cutting accesses
    for (int cut = 0; cut < 4; cut++) begin
      cut_access(1'b0, cut, 63, cut);
      cut_access(1'b1, cut + 4, 63, cut);
    end

    // register reset during a context command, then the same with an ID read first
    commands = 2;
    for (int command = 0; command < commands; command++) begin
      cut_context_command(11 + command, command == 1);
    end
    wait_cycles(200);
    write_port_row(6, 63, random_row(0, DESTINATIONS));
    register_check(ADDRESS_TABLE + 16'(256 * 6 + 63), {4'd0, table_rows[6][63]},
                   "row written after a cut command");
    drain(timeout_value + 500);
    status_depth = 1;
  endtask

  // Records of one rank around the moment the first one's round times out
  task automatic timeout_round(input int round);
    int rank [PORTS];
    for (int port = 0; port < port_total; port++) begin
      rank[port] = (5 * port + 3 * round) % DESTINATIONS;
      offer_record(port, row_record(rank[port]));
    end
    wait_cycles(timeout_value - 16);
    for (int step = 0; step < 48; step++) begin
      for (int port = 0; port < port_total; port++) begin
        if ((step + port) % (3 + port % 3) == 0) begin
          offer_record(port, row_record(rank[port]));
        end
      end
      @(posedge clk);
    end
    drain(2 * timeout_value + 300);
  endtask

  // Lone descriptors, each on its own port and destination, so every one leaves in a timed-out
  // beat of one
  task automatic lone_sweep(input int value);
    int steps;
    set_timeout(value);
    lone_shortest = 32'h7fff_ffff;
    lone_longest = -1;
    lone_watch = 1'b1;
    // The first record wakes each partition, the next 16 follow three cycles apart
    for (int port = 0; port < port_total; port++) begin
      offer_record(port, row_record(port));
    end
    wait_offers_taken(100);
    steps = 16;
    for (int step = 0; step < steps; step++) begin
      for (int port = 0; port < port_total; port++) begin
        offer_record(port, row_record((port + 2 * step + 1) % DESTINATIONS));
      end
      wait_cycles(3);
    end
    drain(value + 300);
    lone_watch = 1'b0;
    if (lone_longest < 0) begin
      fail($sformatf("no lone descriptor seen at TIMEOUT %0d", value));
    end
    $display("lone descriptors at TIMEOUT %0d left %0d to %0d cycles after acceptance", timeout_value,
             lone_shortest, lone_longest);
  endtask

  // One record of one rank on every port, a cycle apart, each alone in its partition until it has
  // left. With every port idle before, the partitions' clock gates have closed at different tick
  // phases, so the reservations fall at different points of the tick.
  task automatic isolated_lone(input int value);
    set_timeout(value);
    wait_cycles(64);
    isolated_watch = '1;
    for (int port = 0; port < port_total; port++) begin
      offer_record(port, row_record((3 * port + value) % DESTINATIONS));
      wait_cycles(1 + port % 3);
    end
    drain(value + 300);
    isolated_watch = '0;
  endtask

  // Chains of isolated records, one per port. Record n is offered n cycles after record n - 1 has
  // left, so the early ones come before the partition's clock gate closes and move the reservation
  // through the tick. Records after a closed gate all meet the tick at one point. With a busy port,
  // that port carries full traffic instead and keeps the root gate open, so the other partitions'
  // gates close on their own and one record of each chain meets the last edge of its gate.
  task automatic isolated_sweep(input int value, input int steps, input int busy_port);
    int step [PORTS];
    int offer_at [PORTS];
    int waited [PORTS];
    bit waiting [PORTS];
    logic [15:0] beats [PORTS];
    int done;
    set_timeout(value);
    wait_cycles(64);
    isolated_watch = '1;
    done = 0;
    for (int port = 0; port < port_total; port++) begin
      step[port] = 0;
      offer_at[port] = cycle;
      waiting[port] = 1'b0;
      if (port == busy_port) begin
        isolated_watch[port] = 1'b0;
        pattern[port] = PATTERN_ROW;
        pattern_row[port] = DESTINATIONS - 1;
        offer_mode[port] = OFFER_CONTINUOUS;
        step[port] = steps;
        done++;
      end
    end
    while (done < port_total) begin
      for (int port = 0; port < port_total; port++) begin
        if (waiting[port]) begin
          waited[port]++;
          if (beats_count[port] != beats[port]) begin
            waiting[port] = 1'b0;
            offer_at[port] = cycle + step[port];
            step[port]++;
            if (step[port] == steps) begin
              done++;
            end
          end else if (waited[port] > value + 300) begin
            fail($sformatf("port %0d isolated record of step %0d not sent within %0d cycles", port,
                           step[port], value + 300));
            waiting[port] = 1'b0;
            step[port] = steps;
            done++;
          end
        end else if (step[port] < steps && cycle >= offer_at[port]) begin
          beats[port] = beats_count[port];
          offer_record(port, row_record((5 * port + step[port]) % DESTINATIONS));
          waiting[port] = 1'b1;
          waited[port] = 0;
        end
      end
      @(posedge clk);
    end
    drain(value + 300);
    isolated_watch = '0;
  endtask

  // LONE DESCRIPTORS IN STEP
  // A core reset starts every partition's age tick at one phase, and the tick stops only while the
  // partition's clock gate is closed. While the busy port's traffic keeps the root gate open, the
  // idle partitions' gates close after the same number of cycles, so their ticks stay in step.
  // Lone descriptors offered to them in one cycle must then leave on one phase of the tick.
  task automatic lone_in_step(input int busy_port, input int busy_cycles);
    logic [15:0] beats [PORTS];
    int left_at [PORTS];
    int first;
    int offered;

    // busy port alone
    pattern[busy_port] = PATTERN_ROW;
    pattern_row[busy_port] = DESTINATIONS - 1;
    offer_mode[busy_port] = OFFER_CONTINUOUS;
    wait_cycles(busy_cycles);
    offer_mode[busy_port] = OFFER_NONE;

    // one lone record on every other port in one cycle
    for (int port = 0; port < port_total; port++) begin
      beats[port] = beats_count[port];
      left_at[port] = -1;
      if (port != busy_port) begin
        offer_record(port, row_record(port + 8 * (busy_cycles % 4)));
      end
    end
    offered = cycle;
    while (cycle - offered < timeout_value + 300) begin
      @(posedge clk);
      for (int port = 0; port < port_total; port++) begin
        if (port != busy_port && left_at[port] < 0 && beats_count[port] != beats[port]) begin
          left_at[port] = cycle;
        end
      end
    end

    // one phase for all
    first = -1;
    for (int port = 0; port < port_total; port++) begin
      if (port == busy_port) begin
        continue;
      end
      if (left_at[port] < 0) begin
        fail($sformatf("lone record of port %0d not sent within %0d cycles", port, timeout_value + 300));
      end else if (first < 0) begin
        first = port;
      end else if ((left_at[port] - left_at[first]) % 8 != 0) begin
        fail($sformatf("lone descriptors out of step: port %0d left at cycle %0d, port %0d at cycle %0d, with port %0d busy",
                       first, left_at[first], port, left_at[port], busy_port));
      end
    end
  endtask

  // SPLIT TOKENS AT EVERY DECISION
  // Four seed records leave one descriptor each in the bank 0 regions of ranks 0 to 3, and all
  // four rounds expire at one tick. Eight rounds of ranks 4 to 7 fill those ranks' bank 0 regions
  // by that tick, so the next record, of ranks 4 to 7, is split, and its set-aside rank waits in
  // the cycle of the seeds' send decision. The records of ranks 0 to 3 that follow find bank 0
  // expired for all four ranks and split as well, one every second cycle, so a set-aside rank
  // waits at every later decision too. A decision put off to the next tick is then put off again
  // at every tick, and the seeds stay in their regions while the records keep coming.
  localparam int SPLIT_PORT = 4;
  localparam int SPLIT_PROBE_RANK = 31;
  localparam int SPLIT_KEEP_RANK = 8;       // first rank of the records that keep the partition awake
  localparam int SPLIT_SEEDS = 4;           // ranks 0 to 3
  localparam int SPLIT_FILL_ROUNDS = 8;     // ranks 4 to 7
  localparam int SPLIT_TOKENS = 200;        // records of ranks 0 to 3 after the first split
  localparam int SPLIT_READS = 16;          // table reads tried to move the acceptance edges

  function automatic logic [63:0] four_rank_record(input int first_rank);
    logic [63:0] experts;
    for (int i = 0; i < 8; i++) begin
      experts[8*i +: 8] = 8'(first_rank + i % 4);
    end
    return experts;
  endfunction

  task automatic split_chain();
    int probe;
    int waited;
    int tick;
    int keep;
    int reads;
    int seed_at;
    int expiry;
    int split_at;
    int fill_at;
    int first_seed;
    int first_fill;
    int seed_shortest;
    int seed_longest;
    int seed_last;
    int reached;
    string reads_text;
    logic [31:0] data;
    set_timeout(TIMEOUT_FLOOR);
    load_expert_rows();
    set_ready(READY_HIGH);
    wait_cycles(64);
    bound_count = 0;
    bound_latest = -1;
    bound_watch[SPLIT_PORT] = 1'b1;

    // tick phase from a lone probe
    probe = record_count;
    offer_record(SPLIT_PORT, single_rank_record(SPLIT_PROBE_RANK));
    wait_offers_taken(100);
    waited = 0;
    while (record_pending[probe][0] != 0 && waited < timeout_value + 300) begin
      @(posedge clk);
      waited++;
    end
    tick = record_done_cycle[probe] - EXPIRY_TO_TAKE;

    // The first seed's reservation must fall on a tick edge, but the port takes records only at
    // every second edge, at a parity its history has set. A table read holds rx_ready low and,
    // depending on where it falls, moves those edges by one, so we read until they fit. Reads at a
    // fixed spacing fall at one phase of reg_clk, so each waits three cycles longer than the last.
    // A record of another rank ahead of each read keeps the partition's clock and tick running.
    reads = 0;
    keep = record_count;
    offer_record(SPLIT_PORT, single_rank_record(SPLIT_KEEP_RANK));
    wait_offers_taken(100);
    while ((record_cycle[keep] - tick + ACCEPT_TO_RESERVE) % 2 != 0 && reads < SPLIT_READS) begin
      wait_cycles(5 + 3 * reads);
      register_read(ADDRESS_TABLE + 16'(256 * SPLIT_PORT), data);
      reads++;
      keep = record_count;
      offer_record(SPLIT_PORT, single_rank_record(SPLIT_KEEP_RANK + reads));
      wait_offers_taken(100);
    end
    if ((record_cycle[keep] - tick + ACCEPT_TO_RESERVE) % 2 != 0) begin
      fail($sformatf("port %0d takes records at the wrong parity for the split tokens after %0d table reads",
                     SPLIT_PORT, reads));
      drain(timeout_value + 300);
      bound_watch = '0;
      return;
    end

    // The first seed's reservation falls on a tick edge, so its round expires 8 x floor(TIMEOUT / 8)
    // + 8 edges later, and the last seed's at the same tick. The split record loads its request
    // register one edge after the expiry, so its set-aside rank requests at the decision edge, and
    // the fill takes its last eighth slot at the expiry edge, where the split record looks it up.
    seed_at = record_cycle[keep] + 2;
    while ((seed_at - tick + ACCEPT_TO_RESERVE) % AGE_TICK != 0) begin
      seed_at += 2;
    end
    expiry = seed_at + ACCEPT_TO_RESERVE + AGE_TICK * (timeout_value / AGE_TICK) + AGE_TICK;
    split_at = expiry + 1 - (ACCEPT_TO_RESERVE - 1);
    fill_at = split_at - 2 * 4 * SPLIT_FILL_ROUNDS;

    // seeds
    while (cycle < seed_at - 1) begin
      @(posedge clk);
    end
    first_seed = record_count;
    for (int rank = 0; rank < SPLIT_SEEDS; rank++) begin
      script[SPLIT_PORT].push_back(single_rank_record(rank));
    end
    offer_mode[SPLIT_PORT] = OFFER_SCRIPT;

    // fill, the first split record and the split records of ranks 0 to 3
    while (cycle < fill_at - 1) begin
      @(posedge clk);
    end
    first_fill = record_count;
    for (int record_number = 0; record_number < 4 * SPLIT_FILL_ROUNDS; record_number++) begin
      script[SPLIT_PORT].push_back(single_rank_record(4 + record_number % 4));
    end
    script[SPLIT_PORT].push_back(four_rank_record(4));
    for (int record_number = 0; record_number < SPLIT_TOKENS; record_number++) begin
      script[SPLIT_PORT].push_back(four_rank_record(0));
    end
    offer_mode[SPLIT_PORT] = OFFER_SCRIPT;
    wait_offers_taken(4 * SPLIT_TOKENS + 400);
    drain(timeout_value + 500);
    bound_watch = '0;

    // records on their planned edges
    if (record_cycle[first_seed] != seed_at || record_cycle[first_seed + SPLIT_SEEDS - 1] != seed_at + 2 * (SPLIT_SEEDS - 1)
        || record_cycle[first_fill] != fill_at || record_cycle[first_fill + 4 * SPLIT_FILL_ROUNDS] != split_at) begin
      fail($sformatf("split tokens off their edges: seeds at %0d and %0d, fill at %0d, first split record at %0d, planned %0d, %0d, %0d and %0d",
                     record_cycle[first_seed], record_cycle[first_seed + SPLIT_SEEDS - 1], record_cycle[first_fill],
                     record_cycle[first_fill + 4 * SPLIT_FILL_ROUNDS], seed_at, seed_at + 2 * (SPLIT_SEEDS - 1),
                     fill_at, split_at));
    end
    // seed exits
    seed_shortest = 32'h7fff_ffff;
    seed_longest = -1;
    seed_last = -1;
    for (int rec = first_seed; rec < first_seed + SPLIT_SEEDS; rec++) begin
      reached = record_done_cycle[rec] - 1 - record_cycle[rec];
      seed_shortest = (reached < seed_shortest) ? reached : seed_shortest;
      seed_longest = (reached > seed_longest) ? reached : seed_longest;
      seed_last = (record_done_cycle[rec] - 1 > seed_last) ? record_done_cycle[rec] - 1 : seed_last;
    end
    reads_text = (reads == 1) ? "1 table read" : $sformatf("%0d table reads", reads);
    $display("split tokens: port %0d took the seeds after %s to move its acceptance edges", SPLIT_PORT, reads_text);
    $display("split tokens: seed descriptors reached tx_valid %0d to %0d cycles after acceptance, the last %0d cycles after their rounds expired",
             seed_shortest, seed_longest, seed_last - expiry);
    $display("split tokens: %0d lone descriptors reached tx_valid at most %0d cycles after acceptance, bound %0d",
             bound_count, bound_latest, AGE_TICK * (timeout_value / AGE_TICK) + LONE_BOUND_MARGIN);
  endtask

  task automatic run_timeout();
    int expected_isolated;
    load_tables(TABLE_ROW_RANK);
    register_write(ADDRESS_TIMEOUT, 5);
    register_check(ADDRESS_TIMEOUT, TIMEOUT_FLOOR, "TIMEOUT after writing 5");
    register_write(ADDRESS_TIMEOUT, 1023);
    register_check(ADDRESS_TIMEOUT, 1023, "TIMEOUT after writing 1023");
    set_timeout(TIMEOUT_FLOOR);
    register_check(ADDRESS_TIMEOUT, TIMEOUT_FLOOR, "TIMEOUT after writing 128");
    latency_limit_on = 1'b1;

    // lone descriptor
    offer_record(0, row_record(7));
    drain(timeout_value + 200);

    for (int round = 0; round < 3; round++) begin
      timeout_round(round);
    end
    lone_sweep(TIMEOUT_FLOOR);
    lone_sweep(200);
    lone_sweep(1023);

    // isolated lone descriptors: within the age tick window past the whole ticks at every TIMEOUT
    isolated_count = 0;
    isolated_lowest = 32'h7fff_ffff;
    isolated_highest = -1;
    isolated_seen = '{default: 0};
    isolated_lone(TIMEOUT_FLOOR);
    isolated_lone(300);
    isolated_lone(1023);
    isolated_sweep(TIMEOUT_FLOOR, ISOLATED_STEPS, -1);
    isolated_sweep(TIMEOUT_FLOOR, ISOLATED_STEPS, 0);
    $display("isolated lone descriptors: %0d, left %0d to %0d cycles past the whole ticks of TIMEOUT (window %0d to %0d)",
             isolated_count, isolated_lowest, isolated_highest, ISOLATED_EARLIEST, ISOLATED_LATEST);
    for (int past = ISOLATED_EARLIEST; past <= ISOLATED_LATEST; past++) begin
      $display("isolated lone descriptors %0d cycles past the whole ticks: %0d", past,
               isolated_seen[past - ISOLATED_EARLIEST]);
    end
    // three lone rounds on every port, the busy port left out of the second sweep
    expected_isolated = 3 * port_total + ISOLATED_STEPS * (2 * port_total - 1);
    if (isolated_count < expected_isolated) begin
      fail($sformatf("%0d isolated lone descriptors seen, expected %0d", isolated_count, expected_isolated));
    end
    latency_limit_on = 1'b0;

    // lone descriptors in step after a core reset
    core_reset(RESET_MINIMUM_CYCLES, FALL_MID_CYCLE);
    wait_cycles(200);
    lone_in_step(1, 301);
    lone_in_step(1, 166);

    // split tokens at every decision, lone descriptors within their bound
    split_chain();
    status_depth = 1;
  endtask

  task automatic check_counter_in_traffic(input int context_number, input int dest);
    logic [31:0] data;
    int low;
    int high;
    register_read(ADDRESS_COUNTER + 16'(32 * context_number + dest), data);
    // allocation trails acceptance by the pipeline, so the lower bound looks back 64 cycles
    low = count_pairs(epoch_of[context_number], context_number, dest, access_request_cycle - 64);
    high = count_pairs(epoch_of[context_number], context_number, dest, access_ack_cycle);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("COUNTER[%0d][%0d] reads %0d during traffic, expected %0d .. %0d",
                     context_number, dest, data, low, high));
    end
  endtask

  task automatic run_register_map();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    logic [27:0] row;
    int port;

    // reset values
    register_check(ADDRESS_ID, ID_VALUE, "ID");
    register_check(ADDRESS_ACTIVE_CONTEXT, 0, "ACTIVE_CONTEXT reset value");
    register_check(ADDRESS_CONTEXT_RESET, 0, "CONTEXT_RESET read");
    register_check(ADDRESS_STATUS, 0, "STATUS reset value");
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset value");
    register_check(ADDRESS_COUNTER, 0, "COUNTER[0][0] reset value");
    register_check(ADDRESS_COUNTER + 16'(32 * 63 + 31), 0, "COUNTER[63][31] reset value");
    register_check(ADDRESS_COUNTER + 16'(32 * 21 + 17), 0, "COUNTER[21][17] reset value");
    for (int n = 0; n <= STATUS_PORT_STATE; n++) begin
      register_check(ADDRESS_PORT_STATUS + 16'(16 * 7 + n), 0,
                     $sformatf("PORT_STATUS[7][%0d] reset value", n));
    end

    // read-write fields and reserved bits
    context_command(ADDRESS_ACTIVE_CONTEXT, 32'h7FFF_FFC5);
    register_check(ADDRESS_ACTIVE_CONTEXT, 5, "ACTIVE_CONTEXT field");
    context_command(ADDRESS_ACTIVE_CONTEXT, 63);
    register_check(ADDRESS_ACTIVE_CONTEXT, 63, "ACTIVE_CONTEXT field");
    context_command(ADDRESS_ACTIVE_CONTEXT, 0);
    register_check(ADDRESS_ACTIVE_CONTEXT, 0, "ACTIVE_CONTEXT field");
    register_write(ADDRESS_TIMEOUT, 32'hFFFF_FD2C);
    register_check(ADDRESS_TIMEOUT, 300, "TIMEOUT field");
    register_write(ADDRESS_TIMEOUT, 127);
    register_check(ADDRESS_TIMEOUT, TIMEOUT_FLOOR, "TIMEOUT floor");
    set_timeout(TIMEOUT_RESET);
    register_check(ADDRESS_TIMEOUT, TIMEOUT_RESET, "TIMEOUT field");

    // writes to read-only registers are ignored without error
    register_write(ADDRESS_ID, 0);
    register_write(ADDRESS_COUNTER + 16'(32 * 3 + 4), 32'h1234);
    register_write(ADDRESS_PORT_STATUS + 16'(16 * 2), 32'h55);
    register_write(ADDRESS_STATUS, 32'h4);
    register_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_check(ADDRESS_COUNTER + 16'(32 * 3 + 4), 0, "COUNTER after a write");
    register_check(ADDRESS_PORT_STATUS + 16'(16 * 2), 0, "TOKENS after a write");
    register_check(ADDRESS_BROADCAST + 16'd5, 0, "TABLE_BROADCAST read");
    register_check(ADDRESS_STATUS, 0, "STATUS after read-only writes");

    // unmapped addresses: acknowledged, read 0, STATUS[0] set until written 1
    unmapped = '{16'h0005, 16'h1800, 16'h400F, 16'h4080, 16'h8040, 16'h87FF, 16'h8840, 16'h8900,
                 16'hFFFF};
    foreach (unmapped[i]) begin
      if (i % 2 == 0) begin
        register_check(unmapped[i], 0, "unmapped read");
      end else begin
        register_write(unmapped[i], 32'hFFFF_FFFF);
      end
      register_check(ADDRESS_STATUS, 1, $sformatf("STATUS after access to 0x%04h", unmapped[i]));
      if (i == 0) begin
        register_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
        register_check(ADDRESS_STATUS, 1, "STATUS after writing 0 to bit 0");
      end
      register_write(ADDRESS_STATUS, 1);
      register_check(ADDRESS_STATUS, 0, "STATUS after write 1 to clear");
    end

    // tables: broadcast, per port, read back from each port
    load_tables(TABLE_RANDOM);
    for (port = 0; port < port_total; port++) begin
      write_port_row(port, 10 + port, random_row(0, DESTINATIONS));
    end
    for (port = 0; port < port_total; port++) begin
      register_check(ADDRESS_TABLE + 16'(256 * port + 10 + port), {4'd0, table_rows[port][10 + port]},
                     $sformatf("port %0d own row", port));
      register_check(ADDRESS_TABLE + 16'(256 * port + 10 + (port + 1) % PORTS),
                     {4'd0, table_rows[port][10 + (port + 1) % PORTS]},
                     $sformatf("port %0d neighbour's row", port));
      register_check(ADDRESS_TABLE + 16'(256 * port + 40), {4'd0, table_rows[port][40]},
                     $sformatf("port %0d broadcast row", port));
    end
    row = random_row(0, DESTINATIONS);
    register_write(ADDRESS_BROADCAST + 16'd41, {4'hF, row});
    for (port = 0; port < port_total; port++) begin
      table_rows[port][41] = row;
      register_check(ADDRESS_TABLE + 16'(256 * port + 41), {4'd0, row},
                     $sformatf("port %0d broadcast write", port));
    end

    // counters and status during traffic
    start_traffic(PATTERN_RANDOM);
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      check_counter_in_traffic(0, $urandom_range(DESTINATIONS - 1));
    end
    register_read(ADDRESS_STATUS, data);
    if (data != 4) begin
      fail($sformatf("STATUS reads 0x%08h during traffic, expected busy only", data));
    end
    drain(timeout_value + 500);
    status_depth = 1;
  endtask

  // Writes to one row race records that read it; consecutive versions use disjoint rank halves
  task automatic race_writes(input int port, input int row_number, input int versions);
    for (int p = 0; p < port_total; p++) begin
      if (port < 0 || port == p) begin
        race_row[p] = row_number;
        race_version[p] = 0;
        race_versions[p] = versions;
        race_value[p][0] = table_rows[p][row_number];
        pattern_row[p] = row_number;
        pattern[p] = PATTERN_RACE;
      end
    end
    for (int version = 1; version < versions; version++) begin
      race_value[(port < 0) ? 0 : port][version] = random_row(16 * (version % 2), 16);
      for (int p = 0; p < port_total; p++) begin
        race_value[p][version] = race_value[(port < 0) ? 0 : port][version];
      end
    end
    for (int version = 1; version < versions; version++) begin
      wait_cycles(30 + $urandom_range(40));
      ack_action = ACK_RACE_WRITE;
      ack_port = port;
      ack_row = row_number;
      if (port < 0) begin
        register_write(ADDRESS_BROADCAST + 16'(row_number), {4'd0, race_value[0][version]});
      end else begin
        register_write(ADDRESS_TABLE + 16'(256 * port + row_number), {4'd0, race_value[port][version]});
      end
    end
    wait_cycles(60);
    for (int p = 0; p < port_total; p++) begin
      if (port < 0 || port == p) begin
        pattern[p] = PATTERN_AVOID;
      end
    end
    wait_cycles(20);
    for (int p = 0; p < port_total; p++) begin
      if (port < 0 || port == p) begin
        race_row[p] = -1;
      end
    end
  endtask

  // The row a port uses moves forward only: the write lands between two records
  function automatic void check_race_order();
    int last [PORTS][ROWS];
    int version;
    for (int p = 0; p < port_total; p++) begin
      for (int r = 0; r < row_total; r++) begin
        last[p][r] = 0;
      end
    end
    for (int rec = 0; rec < record_count; rec++) begin
      if (record_race_row[rec] < 0 || record_lost[rec] || record_choice[rec] < 0) begin
        continue;
      end
      version = record_version[rec][record_choice[rec]];
      if (version < last[record_port[rec]][record_race_row[rec]]) begin
        fail($sformatf("port %0d token %0d used row %0d version %0d after a record used version %0d",
                       record_port[rec], record_token[rec][record_choice[rec]], record_race_row[rec],
                       version, last[record_port[rec]][record_race_row[rec]]));
      end else begin
        last[record_port[rec]][record_race_row[rec]] = version;
      end
    end
  endfunction

  // TABLE ACCESS TO A STALLED PORT
  // With tx_ready held low, records of one destination fill the port's regions, beat buffers and
  // pipeline until rx_ready stays low, and one record waits between its two table reads. A table
  // access must still complete within the ordinary limit (specification, Backpressure) and fall
  // between two records. The new row names another rank in every entry, so a record that mixed
  // the rows would make descriptors to both ranks.
  localparam int STALL_PORT = 1;
  localparam int STALL_QUIET_CYCLES = 300;  // from the port's last acceptance to the request
  localparam int STALL_FILL_LIMIT = 2000;
  localparam int STALL_RELEASE_CYCLES = 200;

  typedef enum int {ACCESS_READ, ACCESS_WRITE, ACCESS_BROADCAST} table_access_t;

  // The ordinary limit runs from reg_req; past it tx_ready rises so that the access can end
  task automatic watch_stalled_access(input string name);
    int waited;
    int released;
    wait (reg_req);
    waited = 0;
    while (!reg_ack && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      $display("%s acknowledged after %0d reg_clk cycles with port %0d stalled", name, waited, STALL_PORT);
      return;
    end
    fail($sformatf("%s not acknowledged within %0d reg_clk cycles while port %0d is stalled with tx%0d_ready low",
                   name, ACCESS_LIMIT, STALL_PORT, STALL_PORT));
    ready_mode[STALL_PORT] = READY_HIGH;
    released = 0;
    while (!reg_ack && released < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      released++;
    end
    $display("%s acknowledged %0d reg_clk cycles after tx%0d_ready rose", name, released, STALL_PORT);
  endtask

  task automatic stalled_table_access(input table_access_t kind, input int dest);
    int row_number;
    logic [27:0] new_row;
    logic [15:0] address;
    logic [31:0] data;
    string name;
    int last_count;
    int quiet;
    int waited;
    int taken;
    row_number = dest / 4;
    new_row = expert_row(row_number, DESTINATIONS / 2);
    case (kind)
      ACCESS_READ: name = $sformatf("read of TABLE[%0d][%0d]", STALL_PORT, row_number);
      ACCESS_WRITE: name = $sformatf("write of TABLE[%0d][%0d]", STALL_PORT, row_number);
      default: name = $sformatf("write of TABLE_BROADCAST[%0d]", row_number);
    endcase
    address = (kind == ACCESS_BROADCAST) ? ADDRESS_BROADCAST + 16'(row_number)
                                         : ADDRESS_TABLE + 16'(256 * STALL_PORT + row_number);

    // a write races every record that reads the row
    if (kind != ACCESS_READ) begin
      for (int port = 0; port < port_total; port++) begin
        race_version[port] = 0;
        race_versions[port] = 2;
        race_value[port][0] = table_rows[port][row_number];
        race_value[port][1] = new_row;
      end
      race_row[STALL_PORT] = row_number;
    end

    // port held until it stops taking records
    set_ready(READY_HIGH);
    ready_mode[STALL_PORT] = READY_LOW;
    pattern[STALL_PORT] = PATTERN_EXPERT;
    pattern_expert[STALL_PORT] = 8'(dest);
    offer_mode[STALL_PORT] = OFFER_CONTINUOUS;
    taken = accepted_count[STALL_PORT];
    last_count = taken;
    quiet = 0;
    waited = 0;
    while (quiet < STALL_QUIET_CYCLES && waited < STALL_FILL_LIMIT) begin
      @(posedge clk);
      waited++;
      if (accepted_count[STALL_PORT] != last_count) begin
        last_count = accepted_count[STALL_PORT];
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    taken = accepted_count[STALL_PORT] - taken;
    if (quiet < STALL_QUIET_CYCLES) begin
      fail($sformatf("port %0d still takes records %0d cycles after tx%0d_ready fell", STALL_PORT, waited,
                     STALL_PORT));
    end
    $display("port %0d stalled after %0d records to dest %0d, %s requested %0d cycles later", STALL_PORT,
             taken, dest, name, quiet);

    // access against the stalled port
    if (kind != ACCESS_READ) begin
      ack_action = ACK_RACE_WRITE;
      ack_port = (kind == ACCESS_BROADCAST) ? -1 : STALL_PORT;
      ack_row = row_number;
    end
    ack_limit = 2 * ACCESS_LIMIT;
    fork
      register_access(kind != ACCESS_READ, address, {4'd0, new_row}, data);
      watch_stalled_access(name);
    join
    if (kind == ACCESS_READ && data !== {4'd0, table_rows[STALL_PORT][row_number]}) begin
      fail($sformatf("%s with port %0d stalled returns 0x%08h, expected 0x%08h", name, STALL_PORT, data,
                     {4'd0, table_rows[STALL_PORT][row_number]}));
    end

    // held records out, then records on the row as it now stands
    taken = accepted_count[STALL_PORT];
    ready_mode[STALL_PORT] = READY_HIGH;
    wait_cycles(STALL_RELEASE_CYCLES);
    if (accepted_count[STALL_PORT] == taken) begin
      fail($sformatf("port %0d took no record in %0d cycles after tx%0d_ready rose", STALL_PORT,
                     STALL_RELEASE_CYCLES, STALL_PORT));
    end
    drain(timeout_value + 500);
    race_row[STALL_PORT] = -1;
    pattern[STALL_PORT] = PATTERN_RANDOM;
  endtask

  task automatic run_table_race();
    logic [27:0] row;
    load_tables(TABLE_EXPERT_RANK);
    set_timeout(TIMEOUT_FLOOR);
    stalled_table_access(ACCESS_READ, 6);
    stalled_table_access(ACCESS_WRITE, 13);
    stalled_table_access(ACCESS_BROADCAST, 27);
    set_timeout(TIMEOUT_RESET);

    avoid_row_first = 5;
    avoid_row_second = 9;
    load_tables(TABLE_RANDOM);
    write_port_row(2, 5, random_row(0, 16));
    row = random_row(0, 16);
    register_write(ADDRESS_BROADCAST + 16'd9, {4'd0, row});
    for (int port = 0; port < port_total; port++) begin
      table_rows[port][9] = row;
    end
    start_traffic(PATTERN_AVOID);
    wait_cycles(100);
    race_writes(2, 5, 7);
    race_writes(-1, 9, 5);
    drain(timeout_value + 500);
    check_race_order();
    status_depth = 0;
  endtask

  // MAIN

  int watchdog_ns;

  initial begin
    port_total = PORTS;
    row_total = ROWS;
    context_total = CONTEXTS;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_data = '0;
    tx_ready = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    cycle = 0;
    record_count = 0;
    outstanding = 0;
    next_epoch = 0;
    for (int context_number = 0; context_number < context_total; context_number++) begin
      epoch_of[context_number] = next_epoch;
      next_epoch++;
    end
    active_context = 0;
    timeout_value = TIMEOUT_RESET;
    previous_timeout = TIMEOUT_RESET;
    timeout_change_cycle = 0;
    first_accept_cycle = -1;
    release_offer_armed = 1'b0;
    accepted_total = 0;
    status_depth = 1;
    beats_total = 0;
    short_beats = 0;
    longest_latency = 0;
    rebound_records = 0;
    window_old_records = 0;
    lone_watch = 1'b0;
    lone_shortest = 0;
    lone_longest = -1;
    isolated_watch = '0;
    isolated_count = 0;
    isolated_lowest = 32'h7fff_ffff;
    isolated_highest = -1;
    isolated_seen = '{default: 0};
    bound_watch = '0;
    bound_count = 0;
    bound_latest = -1;
    output_changes = 0;
    clk_rise_time = -1.0;
    reg_clk_rise_time = -1.0;
    placed_at_ack = 0;
    race_choices[0] = 0;
    race_choices[1] = 0;
    window_open = 1'b0;
    window_first_record = 0;
    latency_limit_on = 1'b0;
    timeout_rule_on = 1'b1;
    monitor_on = 1'b0;
    reset_low_cycles = 0;
    release_cycle = -1000;
    beat_held = '0;
    record_taken = '0;
    stream_watch = '0;
    measure_from = -1;
    measure_to = -1;
    measure_base = 0;
    measure_end = 0;
    measure_done = 1'b0;
    ready_span = 16;
    ready_release_cycle = -1;
    register_idle_since = -1.0;
    ack_limit = ACCESS_LIMIT;
    ack_action = ACK_NONE;
    ack_port = 0;
    ack_row = 0;
    ack_context = 0;
    ack_reset_context = -1;
    core_reset_register_cycles = 0;
    core_release_register_cycles = 0;
    register_reset_cycles = 0;
    previous_ack = 1'b0;
    previous_request = 1'b0;
    avoid_row_first = -1;
    avoid_row_second = -1;
    single_rank = 0;
    for (int j = 0; j < 4; j++) begin
      four_ranks[j] = j;
    end
    for (int port = 0; port < port_total; port++) begin
      offer_mode[port] = OFFER_NONE;
      ready_mode[port] = READY_LOW;
      pattern[port] = PATTERN_RANDOM;
      pattern_row[port] = 0;
      pattern_expert[port] = '0;
      one_record[port] = '0;
      stream_records[port] = 0;
      stream_last_cycle[port] = 0;
      stream_longest_gap[port] = 0;
      ready_hold_cycles[port] = 0;
      offer_cycle[port] = 0;
      accept_wait[port] = 0;
      race_row[port] = -1;
      race_version[port] = 0;
      race_versions[port] = 1;
      held_data[port] = '0;
      held_fields[port] = '0;
      port_index[port] = '0;
      accepted_count[port] = 0;
      stall_cycles[port] = 0;
      for (int row_number = 0; row_number < row_total; row_number++) begin
        table_rows[port][row_number] = '0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    void'($urandom(seed));
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    // both resets from the start, at least 16 cycles of either clock
    wait_cycles(150);
    #0.41;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    flush_for_core_reset();
    monitor_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "single_destination": run_single_destination();
      "four_destinations": run_four_destinations();
      "idle": run_idle();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "context": run_context();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "timeout": run_timeout();
      "register_map": run_register_map();
      "table_race": run_table_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();
`ifdef ROOT_GATE_PROBE
    report_root_gate();
`endif
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

  // WATCHDOG

  initial begin
    #40us;
    fail("watchdog expired");
    finish_bench();
  end

endmodule
