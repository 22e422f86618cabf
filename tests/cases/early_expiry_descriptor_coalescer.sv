// Coalescer whose rounds expire one age tick early: a bad input that the isolated lone window must fail.
module descriptor_coalescer
  import chimbote_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // The age counts in ticks of 8 cycles, so the low three bits of TIMEOUT are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIMEOUT_BITS-1:0]                    cfg_timeout,
  /* verilator lint_on UNUSEDSIGNAL */

  // RESERVATIONS
  input  logic [BANKS-1:0]                           reserve_valid,
  input  logic [BANKS-1:0][DEST_BITS-1:0]            reserve_dest,
  input  logic                                       decision_hold,

  // WRITES FROM THE OFFSET REGISTER
  input  logic [BANKS-1:0]                           write_valid,
  input  logic [BANKS-1:0][DEST_BITS-1:0]            write_dest,
  input  logic [BANKS-1:0][2:0]                      write_slot,
  input  logic [TOKEN_INDEX_BITS-1:0]                write_index,
  input  logic [BANKS-1:0][COUNTER_BITS-1:0]         write_offset,

  // READ STREAMS
  input  logic [BANKS-1:0]                           read_enable,
  input  logic [BANKS-1:0][6:0]                      read_address,
  output logic [BANKS-1:0][63:0]                     read_data,
  input  logic [BANKS-1:0]                           read_start,
  input  logic [BANKS-1:0][DESTINATIONS-1:0]         read_grant,

  // REGION STATE
  output logic [BANKS-1:0][DESTINATIONS-1:0]         region_available,
  output logic [BANKS-1:0][DESTINATIONS-1:0][3:0]    region_reserved,
  output logic [BANKS-1:0][DESTINATIONS-1:0]         region_ready,

  output logic                                       coalescer_busy
);

  localparam int AGE_BITS = TIMEOUT_BITS - 3;

  logic [AGE_BITS-1:0]                              timeout_units;
  logic [2:0]                                       tick_phase;
  logic                                             tick;
  logic [AGE_BITS-1:0]                              epoch;
  logic [AGE_BITS-1:0]                              expiry;
  logic [1:0]                                       decide_delay;
  logic                                             decide_due;
  logic                                             decide_deferred;
  logic                                             decide;
  logic [BANKS-1:0][DESTINATIONS-1:0][3:0]          written;
  logic [BANKS-1:0][DESTINATIONS-1:0]               decided;
  logic [BANKS-1:0][DESTINATIONS-1:0]               expired;
  logic [BANKS-1:0][DESTINATIONS-1:0][AGE_BITS-1:0] stamp;
  logic [BANKS-1:0][DESTINATIONS-1:0]               occupied;

  // TIMEOUT PIN REGISTER
  // No reset, so the pin goes straight into the flop. The partition gate is open during reset,
  // so the register holds the top's TIMEOUT before any round can start.
  always_ff @(posedge clk) begin
    timeout_units <= cfg_timeout[TIMEOUT_BITS-1:3];
  end

  // AGE TICKS
  // A round expires on tick TIMEOUT / 8 + 1 after its first reservation, at least TIMEOUT - 6
  // cycles after it. The reservation follows the record by at least 3 cycles and the beat
  // follows the expiry by at least 4, so no beat leaves before TIMEOUT. Each region keeps the
  // tick count at which it expires, which costs one comparator per region, not a counter.
  // The send decision follows the expiry by two edges: a token that looked a region up before
  // the expiry was visible commits at most two edges later and still joins the closing round.
  // A set-aside rank commits one edge later still, so a decision due while it waits is taken
  // one cycle later. Set-aside ranks never wait in two consecutive cycles.
  assign tick = tick_phase == 3'd7;
  assign decide_due = decide_delay[1] | decide_deferred;
  assign decide = decide_due & ~decision_hold;
  assign expiry = epoch + AGE_BITS'(tick) + timeout_units - AGE_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_phase <= '0;
      epoch <= '0;
      decide_delay <= '0;
      decide_deferred <= 1'b0;
    end else begin
      tick_phase <= tick_phase + 3'd1;
      if (tick) begin
        epoch <= epoch + 1'b1;
      end
      decide_delay <= {decide_delay[0], tick};
      decide_deferred <= decide_due & decision_hold;
    end
  end

  // REGION STATE
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar d = 0; d < DESTINATIONS; d++) begin : g_region
      logic reserve_hit;
      logic write_hit;
      logic start_hit;
      logic aging;

      assign reserve_hit = reserve_valid[b] & (reserve_dest[b] == DEST_BITS'(d));
      assign write_hit = write_valid[b] & (write_dest[b] == DEST_BITS'(d));
      assign start_hit = read_start[b] & read_grant[b][d];
      assign aging = tick & occupied[b][d] & ~decided[b][d] & ~expired[b][d];

      always_ff @(posedge clk) begin
        if (rst || start_hit) begin
          region_reserved[b][d] <= '0;
          written[b][d] <= '0;
          decided[b][d] <= 1'b0;
          expired[b][d] <= 1'b0;
        end else begin
          if (reserve_hit) begin
            region_reserved[b][d] <= region_reserved[b][d] + 4'd1;
          end
          if (write_hit) begin
            written[b][d] <= written[b][d] + 4'd1;
          end
          if ((reserve_hit && region_reserved[b][d] == 4'd7) || (decide && expired[b][d])) begin
            decided[b][d] <= 1'b1;
          end
          if (aging && stamp[b][d] == epoch) begin
            expired[b][d] <= 1'b1;
          end
        end
      end

      // Loaded at the first reservation of a round, read only while the round is open
      always_ff @(posedge clk) begin
        if (rst) begin
          stamp[b][d] <= '0;
        end else if (reserve_hit && !occupied[b][d]) begin
          stamp[b][d] <= expiry;
        end
      end

      assign occupied[b][d] = region_reserved[b][d] != 4'd0;
      assign region_available[b][d] = ~decided[b][d] & ~expired[b][d];
      assign region_ready[b][d] = decided[b][d] & (written[b][d] == region_reserved[b][d]);
    end
  end

  // BANKS
  // Lane b writes bank b only, one 32-bit half per descriptor, at edge 7 of the offset latency
  for (genvar b = 0; b < BANKS; b++) begin : g_ram
    logic [DESCRIPTOR_BITS-1:0] descriptor;
    logic [63:0]                write_mask;

    assign descriptor = {write_index, write_offset[b]};
    assign write_mask = write_slot[b][0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    bank_ram u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_valid[b]),
      .write_address ({write_dest[b], write_slot[b][2:1]}),
      .write_data    ({descriptor, descriptor}),
      .write_mask    (write_mask)
    );
  end

  assign coalescer_busy = |occupied;

endmodule
