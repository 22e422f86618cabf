// Lookup that grants a table access between the two reads of a waiting record: a bad input that the stalled-port table check must fail.
module rank_lookup
  import chimbote_pkg::*;
#(
  localparam int RECORD_BITS = EXPERTS_PER_TOKEN * EXPERT_BITS,
  localparam int COPIES = EXPERTS_PER_TOKEN / 2,
  localparam int ENTRY_BITS = RANK_BITS + 1,
  localparam int ROW_ENTRIES = 4,
  localparam int ROW_BITS = ROW_ENTRIES * ENTRY_BITS,
  localparam int ROW_ADDRESS_BITS = 6,
  localparam int SELECT_BITS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    record_valid,
  output logic                                    record_ready,
  input  logic [RECORD_BITS-1:0]                  record_data,
  input  logic [TOKEN_INDEX_BITS-1:0]             record_index,
  input  logic                                    table_request,
  input  logic                                    table_write,
  input  logic [ROW_ADDRESS_BITS-1:0]             table_row,
  input  logic [ROW_BITS-1:0]                     table_write_data,
  output logic                                    table_grant,
  output logic [ROW_BITS-1:0]                     table_read_data,
  output logic                                    entries_valid,
  input  logic                                    entries_ready,
  output logic [EXPERTS_PER_TOKEN*ENTRY_BITS-1:0] entries,
  output logic [TOKEN_INDEX_BITS-1:0]             entries_index,
  output logic                                    lookup_busy
);

  logic                        first_read_done;   // second read still to issue
  logic                        second_read_done;  // second read data arrives this cycle
  logic                        second_read_allowed;
  logic                        second_read_issue;
  logic                        record_start;
  logic [ROW_ADDRESS_BITS-1:0] second_row [COPIES];
  logic [SELECT_BITS-1:0]      first_select [COPIES];
  logic [SELECT_BITS-1:0]      second_select [COPIES];
  logic [TOKEN_INDEX_BITS-1:0] lookup_index;
  logic                        table_enable [COPIES];
  logic                        table_write_enable;
  logic [ROW_ADDRESS_BITS-1:0] table_address [COPIES];
  logic [ROW_BITS-1:0]         read_data [COPIES];
  logic [ROW_BITS-1:0]         first_entries;
  logic [ROW_BITS-1:0]         second_entries;

  // SCHEDULE
  // The second read overwrites the macro output, so it waits until the entries register is free
  // or being emptied. While it waits, the first read's data stays on the macro output.
  assign second_read_allowed = ~entries_valid | entries_ready;
  assign second_read_issue = first_read_done & second_read_allowed;

  // A new record may start in the cycle that captures the previous record's second read.
  assign record_ready = ~first_read_done & ~table_request & second_read_allowed;
  assign record_start = record_valid & record_ready;

  // A table access is granted while a record waits for its second read.
  assign table_grant = table_request & (~first_read_done | ~second_read_allowed);
  assign table_write_enable = table_grant & table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_read_done <= 1'b0;
      second_read_done <= 1'b0;
    end else begin
      first_read_done <= record_start | (first_read_done & ~second_read_allowed);
      second_read_done <= second_read_issue;
    end
  end

  // TABLE COPIES
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    assign table_enable[k] = record_start
                           | second_read_issue
                           | (table_grant & (table_write | (k == 0)));

    always_comb begin
      if (table_grant) begin
        table_address[k] = table_row;
      end else if (first_read_done) begin
        table_address[k] = second_row[k];
      end else begin
        table_address[k] = record_data[EXPERT_BITS*k+SELECT_BITS +: ROW_ADDRESS_BITS];
      end
    end

    table_ram u_table (
      .clk        (clk),
      .enable     (table_enable[k]),
      .write      (table_write_enable),
      .address    (table_address[k]),
      .write_data (table_write_data),
      .read_data  (read_data[k])
    );

    // Held record fields
    always_ff @(posedge clk) begin
      if (rst) begin
        second_row[k] <= '0;
        first_select[k] <= '0;
        second_select[k] <= '0;
      end else if (record_start) begin
        second_row[k] <= record_data[EXPERT_BITS*(k+COPIES)+SELECT_BITS +: ROW_ADDRESS_BITS];
        first_select[k] <= record_data[EXPERT_BITS*k +: SELECT_BITS];
        second_select[k] <= record_data[EXPERT_BITS*(k+COPIES) +: SELECT_BITS];
      end
    end

    // Entry selection
    assign first_entries[ENTRY_BITS*k +: ENTRY_BITS] = read_data[k][ENTRY_BITS*first_select[k] +: ENTRY_BITS];
    assign second_entries[ENTRY_BITS*k +: ENTRY_BITS] = read_data[k][ENTRY_BITS*second_select[k] +: ENTRY_BITS];
  end

  assign table_read_data = read_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_index <= '0;
    end else if (record_start) begin
      lookup_index <= record_index;
    end
  end

  // ENTRIES REGISTER
  // The first half is captured at the edge of the second read, the second half one edge later.
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_valid <= 1'b0;
      entries <= '0;
      entries_index <= '0;
    end else begin
      entries_valid <= second_read_done | (entries_valid & ~entries_ready);
      if (second_read_issue) begin
        entries[ROW_BITS-1:0] <= first_entries;
      end
      if (second_read_done) begin
        entries[2*ROW_BITS-1:ROW_BITS] <= second_entries;
        entries_index <= lookup_index;
      end
    end
  end

  assign lookup_busy = first_read_done | second_read_done | entries_valid;

endmodule
