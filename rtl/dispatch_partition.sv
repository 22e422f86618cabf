// One port's dispatch partition: ingress, rank lookup and merge, offsets, coalescing and egress.
module dispatch_partition
  import chimbote_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // SCAN
  // Scan enable and the chain ends are stitched by scan insertion; in RTL the outputs are 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               scan_en,
  input  logic [3:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               test_mode,
  output logic [3:0]                         scan_out,

  // RECORD INGRESS
  input  logic                               rx_valid,
  output logic                               rx_ready,
  input  logic [EXPERTS_PER_TOKEN*EXPERT_BITS-1:0] rx_data,

  // DESCRIPTOR EGRESS
  output logic                               tx_valid,
  input  logic                               tx_ready,
  output logic [BEAT_BITS-1:0]               tx_data,
  output logic [3:0]                         tx_count,
  output logic [DEST_BITS-1:0]               tx_dest,
  output logic [CONTEXT_BITS-1:0]            tx_context,

  // OFFSET ALLOCATOR
  output logic [MAX_RANKS-1:0]               alloc_req_valid,
  output logic [MAX_RANKS*DEST_BITS-1:0]     alloc_req_dest,
  input  logic [BASE_BITS-1:0]               alloc_base,
  input  logic [PREFIX_BUS_BITS-1:0]         alloc_prefix,

  // REGISTER BUS
  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic                               cfg_table,
  input  logic [5:0]                         cfg_index,
  input  logic [31:0]                        cfg_wdata,
  output logic                               cfg_done,
  output logic [31:0]                        cfg_rdata,
  input  logic [CONTEXT_BITS-1:0]            cfg_context,
  input  logic [TIMEOUT_BITS-1:0]            cfg_timeout,
  input  logic                               cfg_pause,
  input  logic                               cfg_restart,

  output logic                               busy
);

  localparam int RECORD_BITS = EXPERTS_PER_TOKEN * EXPERT_BITS;
  localparam int ENTRY_BITS = RANK_BITS + 1;

  // CLOCK AND RESET
  logic                                      gated_clk;
  logic                                      core_rst;
  logic                                      ready_hold;
  logic                                      front_busy;
  logic                                      back_busy;

  // REGISTER BUS
  logic                                      access_request;
  logic                                      restart_request;
  logic                                      pause_request;
  logic                                      register_busy;
  logic                                      table_request;
  logic                                      table_write;
  logic [5:0]                                table_row;
  logic [27:0]                               table_write_data;
  logic                                      table_grant;
  logic [27:0]                               table_read_data;

  // FRONT PIPELINE
  logic                                      record_valid;
  logic                                      record_ready;
  logic [RECORD_BITS-1:0]                    record_data;
  logic [TOKEN_INDEX_BITS-1:0]               record_index;
  logic                                      entries_valid;
  logic                                      entries_ready;
  logic [EXPERTS_PER_TOKEN*ENTRY_BITS-1:0]   entries;
  logic [TOKEN_INDEX_BITS-1:0]               entries_index;
  logic                                      token_valid;
  logic                                      token_ready;
  logic [TOKEN_INDEX_BITS-1:0]               token_index;
  logic [MAX_RANKS-1:0]                      token_rank_valid;
  logic [MAX_RANKS*DEST_BITS-1:0]            token_rank;

  // STATUS COUNTERS
  logic [COUNTER_BITS-1:0]                   token_count;
  logic [COUNTER_BITS-1:0]                   descriptors_sent;
  logic [COUNTER_BITS-1:0]                   beats_sent;
  logic [COUNTER_BITS-1:0]                   excess_rank_count;
  logic [COUNTER_BITS-1:0]                   unmapped_expert_count;
  logic [COUNTER_BITS-1:0]                   empty_token_count;
  logic                                      ingress_busy;
  logic                                      lookup_busy;
  logic                                      merge_busy;

  // REGIONS AND LANES
  logic [BANKS-1:0]                          reserve_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]           reserve_dest;
  logic [BANKS-1:0][DESTINATIONS-1:0]        region_available;
  logic [BANKS-1:0][DESTINATIONS-1:0][3:0]   region_reserved;
  logic [BANKS-1:0][DESTINATIONS-1:0]        region_ready;
  logic                                      decision_hold;
  logic [BANKS-1:0]                          lane_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]           lane_dest;
  logic [BANKS-1:0][2:0]                     lane_slot;
  logic [TOKEN_INDEX_BITS-1:0]               lane_index;
  logic [BANKS-1:0]                          write_valid;
  logic [BANKS-1:0][DEST_BITS-1:0]           write_dest;
  logic [BANKS-1:0][2:0]                     write_slot;
  logic [TOKEN_INDEX_BITS-1:0]               write_index;
  logic [BANKS-1:0][COUNTER_BITS-1:0]        write_offset;
  logic [BANKS-1:0]                          read_start;
  logic [BANKS-1:0][DESTINATIONS-1:0]        read_grant;
  logic [BANKS-1:0]                          read_enable;
  logic [BANKS-1:0][6:0]                     read_address;
  logic [BANKS-1:0][63:0]                    read_data;
  logic                                      request_busy;
  logic                                      add_busy;
  logic                                      coalescer_busy;
  logic                                      egress_busy;

  // CLOCK AND RESET
  partition_clock u_clock (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .rx_valid        (rx_valid),
    .access_request  (access_request),
    .restart_request (restart_request),
    .pause_request   (pause_request),
    .front_busy      (front_busy),
    .back_busy       (back_busy),
    .register_busy   (register_busy),
    .gated_clk       (gated_clk),
    .core_rst        (core_rst),
    .ready_hold      (ready_hold)
  );

  // REGISTER BUS
  partition_registers u_registers (
    .free_clk              (clk),
    .clk                   (gated_clk),
    .rst                   (core_rst),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_table             (cfg_table),
    .cfg_index             (cfg_index),
    .cfg_wdata             (cfg_wdata),
    .cfg_pause             (cfg_pause),
    .cfg_restart           (cfg_restart),
    .cfg_done              (cfg_done),
    .cfg_rdata             (cfg_rdata),
    .access_request        (access_request),
    .restart_request       (restart_request),
    .pause_request         (pause_request),
    .register_busy         (register_busy),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_row             (table_row),
    .table_write_data      (table_write_data),
    .table_grant           (table_grant),
    .table_read_data       (table_read_data),
    .token_count           (token_count),
    .descriptors_sent      (descriptors_sent),
    .beats_sent            (beats_sent),
    .excess_rank_count     (excess_rank_count),
    .unmapped_expert_count (unmapped_expert_count),
    .empty_token_count     (empty_token_count),
    .ingress_busy          (ingress_busy),
    .lookup_busy           (lookup_busy),
    .merge_busy            (merge_busy),
    .back_busy             (back_busy),
    .front_busy            (front_busy)
  );

  // FRONT PIPELINE
  record_ingress u_ingress (
    .clk             (gated_clk),
    .rst             (core_rst),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .pause_request   (pause_request),
    .ready_hold      (ready_hold),
    .table_request   (table_request),
    .restart_request (restart_request),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .record_index    (record_index),
    .token_count     (token_count),
    .ingress_busy    (ingress_busy)
  );

  rank_lookup u_lookup (
    .clk              (gated_clk),
    .rst              (core_rst),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data),
    .record_index     (record_index),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .entries_valid    (entries_valid),
    .entries_ready    (entries_ready),
    .entries          (entries),
    .entries_index    (entries_index),
    .lookup_busy      (lookup_busy)
  );

  rank_merge u_merge (
    .clk                   (gated_clk),
    .rst                   (core_rst),
    .entries_valid         (entries_valid),
    .entries_ready         (entries_ready),
    .entries               (entries),
    .entries_index         (entries_index),
    .token_valid           (token_valid),
    .token_ready           (token_ready),
    .token_index           (token_index),
    .token_rank_valid      (token_rank_valid),
    .token_rank            (token_rank),
    .excess_rank_count     (excess_rank_count),
    .unmapped_expert_count (unmapped_expert_count),
    .empty_token_count     (empty_token_count),
    .merge_busy            (merge_busy)
  );

  // BACK PIPELINE
  offset_request u_request (
    .clk              (gated_clk),
    .rst              (core_rst),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_index      (token_index),
    .token_rank_valid (token_rank_valid),
    .token_rank       (token_rank),
    .region_available (region_available),
    .region_reserved  (region_reserved),
    .reserve_valid    (reserve_valid),
    .reserve_dest     (reserve_dest),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_dest   (alloc_req_dest),
    .lane_valid       (lane_valid),
    .lane_dest        (lane_dest),
    .lane_slot        (lane_slot),
    .lane_index       (lane_index),
    .decision_hold    (decision_hold),
    .request_busy     (request_busy)
  );

  offset_add u_add (
    .clk          (gated_clk),
    .rst          (core_rst),
    .alloc_base   (alloc_base),
    .alloc_prefix (alloc_prefix),
    .lane_valid   (lane_valid),
    .lane_dest    (lane_dest),
    .lane_slot    (lane_slot),
    .lane_index   (lane_index),
    .write_valid  (write_valid),
    .write_dest   (write_dest),
    .write_slot   (write_slot),
    .write_index  (write_index),
    .write_offset (write_offset),
    .add_busy     (add_busy)
  );

  descriptor_coalescer u_coalescer (
    .clk              (gated_clk),
    .rst              (core_rst),
    .cfg_timeout      (cfg_timeout),
    .reserve_valid    (reserve_valid),
    .reserve_dest     (reserve_dest),
    .decision_hold    (decision_hold),
    .write_valid      (write_valid),
    .write_dest       (write_dest),
    .write_slot       (write_slot),
    .write_index      (write_index),
    .write_offset     (write_offset),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_start       (read_start),
    .read_grant       (read_grant),
    .region_available (region_available),
    .region_reserved  (region_reserved),
    .region_ready     (region_ready),
    .coalescer_busy   (coalescer_busy)
  );

  descriptor_egress u_egress (
    .clk              (gated_clk),
    .rst              (core_rst),
    .cfg_context      (cfg_context),
    .region_ready     (region_ready),
    .region_reserved  (region_reserved),
    .read_start       (read_start),
    .read_grant       (read_grant),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .tx_count         (tx_count),
    .tx_dest          (tx_dest),
    .tx_context       (tx_context),
    .descriptors_sent (descriptors_sent),
    .beats_sent       (beats_sent),
    .egress_busy      (egress_busy)
  );

  assign back_busy = request_busy | add_busy | coalescer_busy | egress_busy;

  // BUSY PIN REGISTER
  // On the free-running clock, so the flag follows the partition while its gate is closed
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end else begin
      busy <= front_busy | back_busy;
    end
  end

  assign scan_out = '0;

endmodule
