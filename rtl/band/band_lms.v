// Training reference, sign-error LMS update and the working taps of the equalizer.
module band_lms #(
  parameter EQ_TAPS = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,          // stream reset
  input  wire                    tap_rst_n,      // sample reset, working taps only
  input  wire                    scan_en,
  input  wire                    run,
  input  wire                    cal_en,
  input  wire                    bypassed,       // the equalizer passes this sample through
  input  wire [3:0]              mu_shift,
  input  wire [7:0]              train_delay,
  input  wire [15:0]             amplitude,
  input  wire signed [15:0]      equalized,      // I in even cycles, Q in odd cycles
  input  wire [32*EQ_TAPS-1:0]   update_line,    // z[m-k] = {q, i} while e[m] is judged
  input  wire                    load,
  input  wire [2:0]              load_slot,
  input  wire [27:0]             load_data,      // {tap_q, tap_i}
  output wire [14*EQ_TAPS-1:0]   tap_i,
  output wire [14*EQ_TAPS-1:0]   tap_q,
  output reg                     saturated
);

  // LOCAL PHASE
  // Own copy of the cycle phase, so that this unit's wide selects stay off the shared net.
  reg odd_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // TRAINING REFERENCE
  // Updated once a sample, at the end of the odd cycle before e[m] arrives.
  wire train_clk;

  sbc_clock_gate u_train_gate (
    .clk     (clk),
    .enable  (odd_cycle & run),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (train_clk)
  );

  reg        active;
  reg        silent;
  reg        symbol_i;
  reg        symbol_q;
  reg [7:0]  train_count;
  reg [14:0] prbs;

  wire        start = cal_en & ~active;
  wire [7:0]  count_now = start ? 8'd0 : train_count;
  wire [14:0] state_now = start ? 15'h7fff : prbs;
  wire        waiting = (count_now < train_delay);
  wire        bit_first = state_now[14] ^ state_now[13];
  wire        bit_second = state_now[13] ^ state_now[12];

  always @(posedge train_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      silent <= 1'b1;
      symbol_i <= 1'b0;
      symbol_q <= 1'b0;
      train_count <= 8'd0;
      prbs <= 15'h7fff;
    end else begin
      active <= cal_en;
      if (cal_en) begin
        silent <= waiting;
        if (waiting) begin
          train_count <= count_now + 8'd1;
          prbs <= state_now;
        end else begin
          train_count <= count_now;
          symbol_i <= bit_first;
          symbol_q <= bit_second;
          prbs <= {state_now[12:0], bit_first, bit_second};
        end
      end
    end
  end

  // ERROR SIGN
  wire signed [16:0] level = {1'b0, amplitude};
  wire               symbol = odd_cycle ? symbol_q : symbol_i;
  wire signed [16:0] reference = silent ? 17'sd0 : (symbol ? -level : level);
  wire signed [17:0] error = {reference[16], reference} - {{2{equalized[15]}}, equalized};

  wire unused_error = ^error[16:0];

  reg negative_i;
  reg negative_q;
  reg enable_e;

  always @(posedge clk) begin
    if (odd_cycle) begin
      negative_q <= error[17];
    end else begin
      negative_i <= error[17];
    end
  end

  // A bypassed sample makes no update.
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_e <= 1'b0;
    end else if (!odd_cycle) begin
      enable_e <= active & ~bypassed;
    end
  end

  // UPDATE TERMS
  // sign(err) * conj(z): (si*zi + sq*zq, sq*zi - si*zq), then shifted by mu_shift.
  wire term_clk;
  wire shift_clk;

  sbc_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (~odd_cycle),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  sbc_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (odd_cycle),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  reg enable_term;
  reg enable_shift;

  always @(posedge term_clk) begin
    if (!rst_n) begin
      enable_term <= 1'b0;
    end else begin
      enable_term <= enable_e;
    end
  end

  always @(posedge shift_clk) begin
    if (!rst_n) begin
      enable_shift <= 1'b0;
    end else begin
      enable_shift <= enable_term;
    end
  end

  wire [24*EQ_TAPS-1:0] step_i;
  wire [24*EQ_TAPS-1:0] step_q;

  genvar t;

  generate
    for (t = 0; t < EQ_TAPS; t = t + 1) begin : g_term
      wire signed [16:0] z_i = {update_line[32*t+15], update_line[32*t +: 16]};
      wire signed [16:0] z_q = {update_line[32*t+31], update_line[32*t+16 +: 16]};
      wire signed [16:0] si_zi = negative_i ? -z_i : z_i;
      wire signed [16:0] sq_zq = negative_q ? -z_q : z_q;
      wire signed [16:0] sq_zi = negative_q ? -z_i : z_i;
      wire signed [16:0] si_zq = negative_i ? -z_q : z_q;

      reg signed [17:0] term_i;
      reg signed [17:0] term_q;
      reg signed [17:0] shifted_i;
      reg signed [17:0] shifted_q;

      always @(posedge term_clk) begin
        term_i <= si_zi + sq_zq;
        term_q <= sq_zi - si_zq;
      end

      always @(posedge shift_clk) begin
        shifted_i <= term_i >>> mu_shift;
        shifted_q <= term_q >>> mu_shift;
      end

      assign step_i[24*t +: 24] = {{6{shifted_i[17]}}, shifted_i};
      assign step_q[24*t +: 24] = {{6{shifted_q[17]}}, shifted_q};
    end
  endgenerate

  // WORKING TAPS
  // A load from the tap store replaces the accumulator and drops that sample's update. The taps
  // keep their value through the wait for the stream start, so a profile loaded before sample 0
  // is used from sample 0. Loads come in odd cycles once the stream runs, and in any cycle before.
  wire [EQ_TAPS-1:0] tap_saturated;

  generate
    for (t = 0; t < EQ_TAPS; t = t + 1) begin : g_tap
      wire this_load = load & (load_slot == t);
      wire tap_clk;

      sbc_clock_gate u_tap_gate (
        .clk     (clk),
        .enable  ((odd_cycle & enable_shift) | this_load),
        .rst_n   (tap_rst_n),
        .scan_en (scan_en),
        .gclk    (tap_clk)
      );

      reg signed [23:0] weight_i;
      reg signed [23:0] weight_q;

      wire signed [24:0] next_i = weight_i + $signed(step_i[24*t +: 24]);
      wire signed [24:0] next_q = weight_q + $signed(step_q[24*t +: 24]);
      wire over_i = (next_i[24] != next_i[23]);
      wire over_q = (next_q[24] != next_q[23]);
      wire [23:0] limit_i = next_i[24] ? 24'h800000 : 24'h7fffff;
      wire [23:0] limit_q = next_q[24] ? 24'h800000 : 24'h7fffff;

      always @(posedge tap_clk) begin
        if (!tap_rst_n) begin
          weight_i <= (t == 0) ? 24'h400000 : 24'h000000;
          weight_q <= 24'h000000;
        end else if (this_load) begin
          weight_i <= {load_data[13:0], 10'd0};
          weight_q <= {load_data[27:14], 10'd0};
        end else begin
          weight_i <= over_i ? limit_i : next_i[23:0];
          weight_q <= over_q ? limit_q : next_q[23:0];
        end
      end

      assign tap_saturated[t] = odd_cycle & enable_shift & ~this_load & (over_i | over_q);
      assign tap_i[14*t +: 14] = weight_i[23:10];
      assign tap_q[14*t +: 14] = weight_q[23:10];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= |tap_saturated;
    end
  end

endmodule
