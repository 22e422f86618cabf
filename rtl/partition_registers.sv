// Partition register bus: cfg pin registers, table row accesses and the PORT_STATUS counters.
module partition_registers
  import chimbote_pkg::*;
#(
  localparam int INDEX_BITS = 6,
  localparam int DATA_BITS = 32,
  localparam int ROW_BITS = 28
) (
  input  logic                    free_clk,    // partition clock pin, ahead of the root gate
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic                    cfg_table,
  input  logic [INDEX_BITS-1:0]   cfg_index,
  // Bits above a table row carry nothing for a partition: PORT_STATUS is read only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_BITS-1:0]    cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    cfg_pause,
  input  logic                    cfg_restart,
  output logic                    cfg_done,
  output logic [DATA_BITS-1:0]    cfg_rdata,
  output logic                    access_request,
  output logic                    restart_request,
  output logic                    pause_request,
  output logic                    register_busy,
  output logic                    table_request,
  output logic                    table_write,
  output logic [INDEX_BITS-1:0]   table_row,
  output logic [ROW_BITS-1:0]     table_write_data,
  input  logic                    table_grant,
  input  logic [ROW_BITS-1:0]     table_read_data,
  input  logic [COUNTER_BITS-1:0] token_count,
  input  logic [COUNTER_BITS-1:0] descriptors_sent,
  input  logic [COUNTER_BITS-1:0] beats_sent,
  input  logic [COUNTER_BITS-1:0] excess_rank_count,
  input  logic [COUNTER_BITS-1:0] unmapped_expert_count,
  input  logic [COUNTER_BITS-1:0] empty_token_count,
  input  logic                    ingress_busy,
  input  logic                    lookup_busy,
  input  logic                    merge_busy,
  input  logic                    back_busy,
  output logic                    front_busy
);

  logic                  access_write;
  logic                  access_table;
  logic [INDEX_BITS-1:0] access_index;
  logic [ROW_BITS-1:0]   access_data;
  logic                  read_pending;
  logic [DATA_BITS-1:0]  status_value;

  // PIN REGISTERS
  // These run on the free clock, so a pulse that arrives while the root gate is closed is
  // still caught. partition_clock opens the gate for the edge after access_request or
  // restart_request, and the gated logic serves the request at that edge. The flops have no
  // reset, so that the pins go straight into them.
  always_ff @(posedge free_clk) begin
    access_request <= cfg_valid;
    access_write <= cfg_write;
    access_table <= cfg_table;
    access_index <= cfg_index;
    access_data <= cfg_wdata[ROW_BITS-1:0];
    pause_request <= cfg_pause;
    restart_request <= cfg_restart;
  end

  // BUSY
  assign front_busy = ingress_busy | lookup_busy | merge_busy;

  // PORT STATUS
  always_comb begin
    case (access_index)
      6'd0:    status_value = DATA_BITS'(token_count);
      6'd1:    status_value = DATA_BITS'(descriptors_sent);
      6'd2:    status_value = DATA_BITS'(beats_sent);
      6'd3:    status_value = DATA_BITS'(excess_rank_count);
      6'd4:    status_value = DATA_BITS'(unmapped_expert_count);
      6'd5:    status_value = DATA_BITS'(empty_token_count);
      6'd6:    status_value = DATA_BITS'({pause_request, front_busy | back_busy});
      default: status_value = '0;
    endcase
  end

  // ACCESS STATE MACHINE
  // Status accesses finish at the first edge. The lookup grants a table access in the cycle of
  // its request, and a read takes the row from copy 0 one edge after the grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_row <= '0;
      table_write_data <= '0;
      read_pending <= 1'b0;
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;

      if (access_request && access_table) begin
        table_request <= 1'b1;
        table_write <= access_write;
        table_row <= access_index;
        table_write_data <= access_data;
      end

      if (access_request && !access_table) begin
        cfg_done <= 1'b1;
        cfg_rdata <= access_write ? '0 : status_value;
      end

      if (table_grant) begin
        table_request <= 1'b0;
        read_pending <= ~table_write;
        cfg_done <= table_write;
      end

      if (read_pending) begin
        read_pending <= 1'b0;
        cfg_done <= 1'b1;
        cfg_rdata <= DATA_BITS'(table_read_data);
      end
    end
  end

  assign register_busy = table_request | read_pending;

endmodule
