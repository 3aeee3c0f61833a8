`timescale 1ns/1ps

module sbc_tb;

  // CONVERTER SAMPLE ALIGNMENT
  // Converter sample 0 is the first cycle in which adc_valid is high after the sample reset has ended,
  // and every band starts in that cycle. Vector runs therefore hold adc_valid low on all four ports
  // from the release until the configuration is written, then present line k of NAME.adc.hex in the
  // k-th cycle from STREAM_GAP cycles after the last register write. Line 0 must be valid on every band.
  localparam integer STREAM_GAP = 16;

  // REGISTER MAP
  localparam [11:0] ID_ADDR           = 12'h000;
  localparam [11:0] IRQ_ENABLE_ADDR   = 12'h004;
  localparam [11:0] IRQ_STATUS_ADDR   = 12'h008;
  localparam [11:0] RESET_STATUS_ADDR = 12'h00C;
  localparam [11:0] STITCHER_BASE     = 12'h500;
  localparam [31:0] ID_VALUE          = 32'h5342_4300;

  localparam [7:0] BAND_CTRL       = 8'h00;
  localparam [7:0] BAND_STATUS     = 8'h04;
  localparam [7:0] BAND_GAIN       = 8'h08;
  localparam [7:0] BAND_OFFSET     = 8'h0C;
  localparam [7:0] BAND_NCO_FREQ   = 8'h10;
  localparam [7:0] BAND_NCO_PHASE  = 8'h14;
  localparam [7:0] BAND_DESKEW     = 8'h18;
  localparam [7:0] BAND_PROFILE    = 8'h1C;
  localparam [7:0] BAND_TAP_ADDR   = 8'h20;
  localparam [7:0] BAND_TAP_DATA   = 8'h24;
  localparam [7:0] BAND_TAP_SAVE   = 8'h28;
  localparam [7:0] BAND_LMS        = 8'h2C;
  localparam [7:0] BAND_TRAIN      = 8'h30;
  localparam [7:0] BAND_MISS_COUNT = 8'h34;
  localparam [7:0] BAND_INFO       = 8'h38;
  localparam [7:0] BAND_TAP0       = 8'h40;

  localparam [7:0] ST_CTRL        = 8'h00;
  localparam [7:0] ST_STATUS      = 8'h04;
  localparam [7:0] ST_KP          = 8'h08;
  localparam [7:0] ST_KI          = 8'h0C;
  localparam [7:0] ST_BAND0_PHASE = 8'h10;
  localparam [7:0] ST_COH         = 8'h14;
  localparam [7:0] ST_CAP_ADDR    = 8'h18;
  localparam [7:0] ST_CAP_LO      = 8'h1C;
  localparam [7:0] ST_CAP_HI      = 8'h20;
  localparam [7:0] ST_PHASE0      = 8'h30;
  localparam [7:0] ST_INTEG0      = 8'h40;
  localparam [7:0] ST_INFO        = 8'h50;

  // AHB CODES
  localparam [1:0] HTRANS_IDLE   = 2'b00;
  localparam [1:0] HTRANS_BUSY   = 2'b01;
  localparam [1:0] HTRANS_NONSEQ = 2'b10;
  localparam [1:0] HTRANS_SEQ    = 2'b11;
  localparam [2:0] HSIZE_WORD    = 3'b010;

  localparam integer RESP_NONE    = 0;
  localparam integer RESP_OKAY    = 1;
  localparam integer RESP_ERROR   = 2;
  localparam integer RESP_CANCEL  = 3;
  localparam integer RESP_ABORT   = 4;
  localparam integer RESP_TIMEOUT = 5;

  localparam integer MAX_BEATS    = 16;
  localparam integer AHB_WAIT_MAX = 400;       // fabric cycles before an access counts as hung
  localparam real    SETTLE_NS    = 0.05;      // outputs are read this long after the bench drives inputs

  // LIMITS
  localparam integer RESET_SAMPLE_CYCLES = 20;
  localparam integer RESET_FABRIC_CYCLES = 8;
  localparam integer FILL_LIMIT          = 2000;  // sample cycles from release to the first wb_valid
  localparam integer READY_LIMIT         = 200;   // fabric cycles from release to RESET_STATUS[0]
  localparam integer ADC_LINES_MAX       = 131072;
  localparam integer WB_LINES_MAX        = 131072;
  localparam integer CFG_WORDS_MAX       = 4096;
  localparam integer HISTORY             = 16384;
  localparam real    UNITS_PER_DEGREE    = 16777216.0 / 360.0;
  localparam real    PI                  = 3.14159265358979;

  // CLOCKS AND RESETS
  real    sample_period;
  real    fabric_period;
  real    fabric_offset;
  bit     clocks_on;
  logic   clk_sample;
  logic   clk_fabric;
  logic   rst_sample_n;
  logic   rst_fabric_n;

  initial begin
    clk_sample = 1'b0;
    #0.01;
    wait (clocks_on);
    forever begin
      #(sample_period / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.01;
    wait (clocks_on);
    #(fabric_offset - 0.01);
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // DUT
  logic [13:0] adc_data [0:3];
  logic [3:0]  adc_valid;
  wire  [15:0] wb_i;
  wire  [15:0] wb_q;
  wire         wb_valid;

  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  logic        other_slave_wait;
  wire         ahb_hready = ahb_hreadyout & ~other_slave_wait;
  wire  [21:0] scan_out;

  sbc_top dut (
    .adc0_data     (adc_data[0]),
    .adc1_data     (adc_data[1]),
    .adc2_data     (adc_data[2]),
    .adc3_data     (adc_data[3]),
    .adc0_valid    (adc_valid[0]),
    .adc1_valid    (adc_valid[1]),
    .adc2_valid    (adc_valid[2]),
    .adc3_valid    (adc_valid[3]),
    .wb_i          (wb_i),
    .wb_q          (wb_q),
    .wb_valid      (wb_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  // RESULT
  string  test_name;
  string  vector_dir;
  int     errors;
  int     seed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == 30)
      $display("ERROR further messages suppressed");
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CONVERTER STIMULUS
  // Mode 0 drives zeros, mode 1 the vector file, mode 2 the tone generator. A gap forces valid low for
  // the given number of cycles and puts random data on the bus, which the design must ignore.
  int          adc_mode;
  longint      sample_count;
  longint      release_count;
  int          gap_left [0:3];
  int          gap_delay [0:3];
  real         tone_amp   [0:3][0:1];
  real         tone_freq  [0:3][0:1];
  real         tone_phase [0:3][0:1];
  real         band_shift [0:3];
  real         drift_freq [0:3];
  real         drift_rate [0:3];
  real         drift_target [0:3];
  real         drift_phase [0:3];
  real         noise_amp [0:3];
  logic [63:0] adc_mem [0:ADC_LINES_MAX-1];
  int          adc_lines;
  bit          stream_running;
  int          stream_line;

  always @(posedge clk_sample)
    sample_count <= sample_count + 1;

  longint      fabric_count;

  always @(posedge clk_fabric)
    fabric_count <= fabric_count + 1;

  function automatic real wrap_unit(input real value);
    return value - $floor(value);
  endfunction

  function automatic [13:0] quantize14(input real value);
    real rounded;
    int  code;
    rounded = $floor(value + 0.5);
    if (rounded > 8191.0)
      rounded = 8191.0;
    if (rounded < -8192.0)
      rounded = -8192.0;
    code = int'(rounded);
    return code[13:0];
  endfunction

  longint      stream_origin;   // sample_count during the cycle of converter sample 0

  always @(negedge clk_sample) begin
    int  line;
    real value;
    line = stream_running ? stream_line : -1;
    if (line == 0)
      stream_origin = sample_count;
    if (stream_running)
      stream_line++;
    for (int b = 0; b < 4; b++) begin
      if (adc_mode == 2) begin
        value = 0.0;
        for (int t = 0; t < 2; t++) begin
          if (tone_amp[b][t] != 0.0)
            value = value + tone_amp[b][t] * $cos(2.0 * PI * (tone_phase[b][t] + band_shift[b] + drift_phase[b]));
          tone_phase[b][t] = wrap_unit(tone_phase[b][t] + tone_freq[b][t]);
        end
        if (noise_amp[b] != 0.0)
          value = value + noise_amp[b] * (real'($urandom_range(2000, 0)) / 1000.0 - 1.0);
        if (drift_rate[b] != 0.0) begin
          drift_freq[b] = drift_freq[b] + drift_rate[b];
          if ((drift_rate[b] > 0.0 && drift_freq[b] >= drift_target[b]) ||
              (drift_rate[b] < 0.0 && drift_freq[b] <= drift_target[b])) begin
            drift_freq[b] = drift_target[b];
            drift_rate[b] = 0.0;
          end
        end
        drift_phase[b] = wrap_unit(drift_phase[b] + drift_freq[b]);
        adc_data[b] = quantize14(value);
        adc_valid[b] = 1'b1;
      end else if (adc_mode == 1) begin
        if (line < 0) begin
          adc_data[b] = 14'd0;
          adc_valid[b] = 1'b0;
        end else if (line < adc_lines) begin
          adc_data[b] = adc_mem[line][14*b +: 14];
          adc_valid[b] = adc_mem[line][56 + b];
        end else begin
          adc_data[b] = 14'd0;
          adc_valid[b] = 1'b1;
        end
      end else begin
        adc_data[b] = 14'd0;
        adc_valid[b] = 1'b1;
      end
      if (gap_delay[b] >= 0) begin
        if (gap_delay[b] == 0)
          gap_left[b] = gap_left[b] + 1;
        gap_delay[b] = gap_delay[b] - 1;
      end
      if (gap_left[b] > 0) begin
        gap_left[b] = gap_left[b] - 1;
        adc_valid[b] = 1'b0;
        adc_data[b] = 14'($urandom);
      end
    end
  end

  task automatic tones_off();
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 2; t++) begin
        tone_amp[b][t] = 0.0;
        tone_freq[b][t] = 0.0;
        tone_phase[b][t] = 0.0;
      end
      band_shift[b] = 0.0;
      drift_freq[b] = 0.0;
      drift_rate[b] = 0.0;
      drift_target[b] = 0.0;
      drift_phase[b] = 0.0;
      noise_amp[b] = 0.0;
    end
  endtask

  // Gaps are requested on a rising edge so that the driver picks them up at the next falling edge.
  task automatic gap(input int band, input int cycles);
    @(posedge clk_sample);
    gap_left[band] = cycles;
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // WRITES IN TRAFFIC
  // NAME.timed lists register writes made while the stream runs, each in its slot s of five
  // clk_sample cycles. Every write starts on the clk_fabric falling edge 2s edges after the one
  // that the stream start is aligned to, so all of them meet the 5 ns clock pattern alike and
  // reach the partitions in cycle 5s + k for one k that the crossing sets. NAME.alt.hex holds the
  // model's output for every k in a range, as streams that differ from NAME.wb.hex in the words it
  // lists, and the run must match one stream in every output sample.
  localparam integer TIMED_MAX   = 64;
  localparam integer STREAMS_MAX = 32;
  localparam integer ALT_MAX     = 65536;

  logic [31:0] timed_mem [0:3*TIMED_MAX-1];
  int          timed_count;
  logic [63:0] alt_mem [0:ALT_MAX-1];
  int          alt_first;                     // first latency of the range
  int          alt_latencies;
  int          alt_streams;
  int          alt_stream_of [0:STREAMS_MAX-1];
  bit          alt_converged [0:STREAMS_MAX-1];
  int          alt_next [0:STREAMS_MAX-1];   // next alt_mem entry of each stream
  int          alt_misses [0:STREAMS_MAX-1];
  int          alt_first_miss [0:STREAMS_MAX-1];
  longint      timed_origin;                 // fabric_count at the aligning edge

  function automatic void timed_compare(input logic [31:0] observed);
    logic [31:0] expected;
    for (int s = 0; s < alt_streams; s++) begin
      expected = wb_mem[wb_index][31:0];
      if (s > 0 && alt_next[s] < ALT_MAX && alt_mem[alt_next[s]][63:56] == 8'(s) &&
          alt_mem[alt_next[s]][55:32] == 24'(wb_index)) begin
        expected = alt_mem[alt_next[s]][31:0];
        alt_next[s]++;
      end
      if (expected !== observed) begin
        if (alt_misses[s] == 0)
          alt_first_miss[s] = wb_index;
        alt_misses[s]++;
      end
    end
  endfunction

  // OUTPUT MONITOR
  // Once wb_valid has risen after a release it must stay high every cycle until the next sample reset.
  bit          wb_armed;
  bit          wb_started;
  longint      wb_count;
  int          wb_saturated;
  bit          wb_compare;
  logic [32:0] wb_mem [0:WB_LINES_MAX-1];
  int          wb_lines;
  int          wb_index;
  int          wb_mismatches;
  logic [31:0] history_word [0:HISTORY-1];
  longint      history_count;
  bit          corr_on;
  real         corr_freq;
  real         corr_i;
  real         corr_q;
  longint      corr_n;
  real         power_sum;

  always @(negedge clk_sample) begin
    real angle;
    if (wb_armed) begin
      if (wb_valid === 1'b1) begin
        wb_started = 1'b1;
        wb_count++;
        history_word[history_count % HISTORY] = {wb_q, wb_i};
        history_count++;
        if (wb_i == 16'h7FFF || wb_i == 16'h8000 || wb_q == 16'h7FFF || wb_q == 16'h8000)
          wb_saturated++;
        if (wb_compare && timed_count > 0) begin
          if (wb_index < wb_lines)
            timed_compare({wb_q, wb_i});
          wb_index++;
        end else if (wb_compare) begin
          if (wb_index < wb_lines) begin
            if (wb_mem[wb_index][31:0] !== {wb_q, wb_i}) begin
              wb_mismatches++;
              if (wb_mismatches <= 10)
                fail($sformatf("wb sample %0d is q=%0d i=%0d, expected q=%0d i=%0d", wb_index,
                               $signed(wb_q), $signed(wb_i),
                               $signed(wb_mem[wb_index][31:16]), $signed(wb_mem[wb_index][15:0])));
            end
          end
          wb_index++;
        end
        if (corr_on) begin
          angle = 2.0 * PI * wrap_unit(corr_freq * real'(corr_n));
          corr_i = corr_i + real'($signed(wb_i)) * $cos(angle) + real'($signed(wb_q)) * $sin(angle);
          corr_q = corr_q + real'($signed(wb_q)) * $cos(angle) - real'($signed(wb_i)) * $sin(angle);
          power_sum = power_sum + real'($signed(wb_i)) * real'($signed(wb_i)) + real'($signed(wb_q)) * real'($signed(wb_q));
          corr_n++;
        end
      end else if (wb_started) begin
        fail($sformatf("wb_valid fell %0d cycles after release", sample_count - release_count));
        wb_started = 1'b0;
      end
    end
  end

  // Amplitude of the output tone at freq (cycles a sample), correlated over count valid samples.
  task automatic measure_tone(input real freq, input int count, output real amplitude, output real rms);
    corr_freq = freq;
    corr_i = 0.0;
    corr_q = 0.0;
    corr_n = 0;
    power_sum = 0.0;
    corr_on = 1'b1;
    while (corr_n < count)
      @(posedge clk_sample);
    corr_on = 1'b0;
    amplitude = $sqrt(corr_i * corr_i + corr_q * corr_q) / real'(corr_n);
    rms = $sqrt(power_sum / real'(corr_n));
  endtask

  // IRQ MONITOR
  bit irq_quiet;
  bit irq_reported;
  int fabric_reset_edges;

  always @(posedge clk_fabric)
    fabric_reset_edges <= rst_fabric_n ? 0 : fabric_reset_edges + 1;

  always @(negedge clk_fabric) begin
    if (irq_quiet && rst_fabric_n && irq !== 1'b0 && !irq_reported) begin
      fail("irq rose while no alarm was expected");
      irq_reported = 1'b1;
    end
    if (irq === 1'b0)
      irq_reported = 1'b0;
    if (rst_fabric_n === 1'b0 && fabric_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout or ahb_hresp not idle during a fabric reset");
  end

  // AHB-LITE MASTER
  // Inputs change on the falling edge of clk_fabric and outputs are read SETTLE_NS later, so every
  // decision uses the values that the slave presents at the next rising edge.
  logic        seq_sel   [0:MAX_BEATS-1];
  logic [1:0]  seq_trans [0:MAX_BEATS-1];
  logic        seq_write [0:MAX_BEATS-1];
  logic [2:0]  seq_size  [0:MAX_BEATS-1];
  logic [11:0] seq_addr  [0:MAX_BEATS-1];
  logic [31:0] seq_wdata [0:MAX_BEATS-1];
  int          res_resp  [0:MAX_BEATS-1];
  logic [31:0] res_rdata [0:MAX_BEATS-1];
  int          res_waits [0:MAX_BEATS-1];

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
  endtask

  task automatic set_beat(input int index, input bit sel, input [1:0] trans, input bit write,
                          input [2:0] size, input [11:0] addr, input [31:0] wdata);
    seq_sel[index] = sel;
    seq_trans[index] = trans;
    seq_write[index] = write;
    seq_size[index] = size;
    seq_addr[index] = addr;
    seq_wdata[index] = wdata;
  endtask

  task automatic ahb_run(input int count, input bit aligned);
    int addr_index;
    int data_index;
    bit ready;
    bit error_first;
    bit first;
    int guard;
    addr_index = 0;
    data_index = -1;
    error_first = 1'b0;
    first = 1'b1;
    guard = 0;
    for (int k = 0; k < count; k++) begin
      res_resp[k] = RESP_NONE;
      res_waits[k] = 0;
      res_rdata[k] = 32'd0;
    end
    while (addr_index < count || data_index >= 0) begin
      if (!(first && aligned))
        @(negedge clk_fabric);
      first = 1'b0;
      if (rst_fabric_n !== 1'b1) begin
        for (int k = 0; k < count; k++)
          if (res_resp[k] == RESP_NONE)
            res_resp[k] = RESP_ABORT;
        bus_idle();
        return;
      end

      if (addr_index < count) begin
        ahb_hsel = seq_sel[addr_index];
        ahb_htrans = seq_trans[addr_index];
        ahb_hwrite = seq_write[addr_index];
        ahb_hsize = seq_size[addr_index];
        ahb_haddr = seq_addr[addr_index];
      end else
        bus_idle();
      if (data_index >= 0)
        ahb_hwdata = seq_write[data_index] ? seq_wdata[data_index] : 32'($urandom);

      #(SETTLE_NS);
      ready = (ahb_hready === 1'b1);
      if (data_index >= 0) begin
        if (!ready) begin
          if (ahb_hresp === 1'b1) begin
            if (error_first)
              fail($sformatf("addr %h: first ERROR cycle repeated", seq_addr[data_index]));
            error_first = 1'b1;
          end else begin
            if (error_first)
              fail($sformatf("addr %h: first ERROR cycle not followed by the second", seq_addr[data_index]));
            res_waits[data_index]++;
          end
        end else begin
          if (ahb_hresp === 1'b1) begin
            if (!error_first)
              fail($sformatf("addr %h: ERROR response without its first cycle", seq_addr[data_index]));
            res_resp[data_index] = RESP_ERROR;
          end else begin
            if (error_first)
              fail($sformatf("addr %h: first ERROR cycle followed by OKAY", seq_addr[data_index]));
            res_resp[data_index] = RESP_OKAY;
            res_rdata[data_index] = ahb_hrdata;
          end
          error_first = 1'b0;
        end
        guard++;
        if (guard > AHB_WAIT_MAX) begin
          fail($sformatf("addr %h: no response within %0d fabric cycles", seq_addr[data_index], AHB_WAIT_MAX));
          for (int k = 0; k < count; k++)
            if (res_resp[k] == RESP_NONE)
              res_resp[k] = RESP_TIMEOUT;
          bus_idle();
          return;
        end
      end

      if (ready) begin
        data_index = (addr_index < count) ? addr_index : -1;
        if (addr_index < count)
          addr_index++;
        guard = 0;
      end else if (error_first) begin
        for (int k = addr_index; k < count; k++)
          res_resp[k] = RESP_CANCEL;
        addr_index = count;
      end
    end
  endtask

  // All transfers run in this one process. Verilator copies a task into every caller, and the master
  // is large, so callers hand it their beats instead of calling it.
  bit bus_go;
  int bus_count;
  bit bus_aligned;

  initial begin
    bus_go = 1'b0;
    forever begin
      wait (bus_go);
      ahb_run(bus_count, bus_aligned);
      bus_go = 1'b0;
    end
  end

  task automatic ahb_exec(input int count, input bit aligned);
    bus_count = count;
    bus_aligned = aligned;
    bus_go = 1'b1;
    wait (!bus_go);
  endtask

  int          last_resp;
  int          last_waits;
  logic [31:0] last_rdata;

  task automatic ahb_single(input bit write, input [11:0] addr, input [31:0] wdata, input [2:0] size,
                            input bit aligned);
    set_beat(0, 1'b1, HTRANS_NONSEQ, write, size, addr, wdata);
    ahb_exec(1, aligned);
    last_resp = res_resp[0];
    last_waits = res_waits[0];
    last_rdata = res_rdata[0];
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_CANCEL:  return "cancelled";
      RESP_ABORT:   return "aborted by reset";
      RESP_TIMEOUT: return "timeout";
      default:      return "none";
    endcase
  endfunction

  task automatic reg_write(input [11:0] addr, input [31:0] data);
    ahb_single(1'b1, addr, data, HSIZE_WORD, 1'b0);
    if (last_resp != RESP_OKAY)
      fail($sformatf("write %h = %h ended %s", addr, data, resp_name(last_resp)));
  endtask

  task automatic reg_read(input [11:0] addr, output [31:0] data);
    ahb_single(1'b0, addr, 32'd0, HSIZE_WORD, 1'b0);
    if (last_resp != RESP_OKAY)
      fail($sformatf("read %h ended %s", addr, resp_name(last_resp)));
    data = last_rdata;
  endtask

  task automatic reg_check(input [11:0] addr, input [31:0] mask, input [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (last_resp == RESP_OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input [11:0] addr, input [2:0] size, input string what);
    ahb_single(write, addr, 32'hFFFF_FFFF, size, 1'b0);
    if (last_resp != RESP_ERROR)
      fail($sformatf("%s: %s %h size %0d ended %s, expected ERROR", what, write ? "write" : "read",
                     addr, size, resp_name(last_resp)));
  endtask

  function automatic [11:0] band_reg(input int band, input [7:0] offset);
    return 12'h100 * (band + 1) + {4'd0, offset};
  endfunction

  function automatic [11:0] st_reg(input [7:0] offset);
    return STITCHER_BASE + {4'd0, offset};
  endfunction

  // RESET SEQUENCES
  task automatic assert_sample_reset();
    rst_sample_n = 1'b0;
    wb_armed = 1'b0;
    wb_started = 1'b0;
  endtask

  task automatic release_sample_reset();
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    release_count = sample_count;
    wb_armed = 1'b1;
    wb_started = 1'b0;
  endtask

  task automatic sample_reset_pulse(input int cycles);
    @(negedge clk_sample);
    assert_sample_reset();
    repeat (cycles) @(negedge clk_sample);
    if (wb_valid !== 1'b0)
      fail("wb_valid still high at the end of a sample reset");
    release_sample_reset();
  endtask

  task automatic fabric_reset_assert();
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    bus_idle();
  endtask

  task automatic wait_sample_ready();
    logic [31:0] data;
    int          tries;
    tries = 0;
    data = 32'd0;
    while (data[0] !== 1'b1) begin
      reg_read(RESET_STATUS_ADDR, data);
      tries++;
      if (tries > READY_LIMIT) begin
        fail("RESET_STATUS[0] never rose after a sample reset");
        return;
      end
    end
  endtask

  task automatic wait_wb_start();
    int cycles;
    cycles = 0;
    while (!wb_started) begin
      @(posedge clk_sample);
      cycles++;
      if (cycles > FILL_LIMIT) begin
        fail($sformatf("wb_valid did not rise within %0d cycles of release", FILL_LIMIT));
        return;
      end
    end
  endtask

  // Both resets from time zero, the fabric released first so that the bench can poll the sample side.
  task automatic power_up();
    stream_running = 1'b0;
    assert_sample_reset();
    rst_fabric_n = 1'b0;
    bus_idle();
    repeat (RESET_FABRIC_CYCLES + 4) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (RESET_SAMPLE_CYCLES) @(negedge clk_sample);
    release_sample_reset();
    wait_sample_ready();
  endtask

  // LOOP REGISTERS
  task automatic read_signed24(input [11:0] addr, output int value);
    logic [31:0] data;
    reg_read(addr, data);
    value = int'({{8{data[23]}}, data[23:0]});
  endtask

  function automatic int wrap24(input int value);
    int low;
    low = value & 32'h00FF_FFFF;
    if (low >= 32'h0080_0000)
      low = low - 32'h0100_0000;
    return low;
  endfunction

  logic [31:0] loop_cfg [0:CFG_WORDS_MAX-1];

  // Loop gains come from the model's loop.cfg when it exists, else from the registers as they reset.
  task automatic apply_loop_gains(output logic [11:0] kp, output logic [11:0] ki);
    logic [31:0] data;
    for (int k = 0; k < CFG_WORDS_MAX; k++)
      loop_cfg[k] = 32'hFFFF_FFFF;
    $readmemh({vector_dir, "/loop.cfg"}, loop_cfg);
    for (int k = 0; k + 1 < CFG_WORDS_MAX && loop_cfg[k] != 32'hFFFF_FFFF; k += 2)
      reg_write(loop_cfg[k][11:0], loop_cfg[k + 1]);
    reg_read(st_reg(ST_KP), data);
    kp = data[11:0];
    reg_read(st_reg(ST_KI), data);
    ki = data[11:0];
    $display("loop gains KP %0d KI %0d (%s)", kp, ki,
             loop_cfg[0] == 32'hFFFF_FFFF ? "register reset values" : "loop.cfg");
    if (kp == 0 && ki == 0)
      fail("loop gains KP and KI are both zero");
  endtask

  // EXPECTED RESPONSE
  // Magnitude of one band's contribution at the summing adder for a converter tone of amplitude 1 that
  // lands at f_bb (cycles per converter sample) in that band: trim gain 4, mixer, decimator, crossover
  // filter and interpolator, with identity equalizer and unit phasors.
  function automatic real band_gain(input real f_bb);
    real dec;
    real crossover;
    real interp;
    real omega;
    omega = 2.0 * PI * f_bb;
    dec = 16384.0 + 2.0 * (10153.0 * $cos(omega) - 2720.0 * $cos(3.0 * omega) + 1031.0 * $cos(5.0 * omega)
                           - 345.0 * $cos(7.0 * omega) + 79.0 * $cos(9.0 * omega) - 6.0 * $cos(11.0 * omega));
    dec = dec / 32768.0;
    omega = 2.0 * PI * 2.0 * f_bb;
    crossover = 16384.0 + 2.0 * (10090.0 * $cos(omega) - 2546.0 * $cos(3.0 * omega) + 837.0 * $cos(5.0 * omega)
                             - 206.0 * $cos(7.0 * omega) + 17.0 * $cos(9.0 * omega));
    crossover = crossover / 32768.0;
    interp = (1.0 + (18.0 * $cos(omega / 2.0) - 2.0 * $cos(1.5 * omega)) / 16.0) / 2.0;
    return 2.0 * (dec < 0.0 ? -dec : dec) * (crossover < 0.0 ? -crossover : crossover) * interp * (32767.0 / 32768.0) * (32767.0 / 32768.0);
  endfunction

  function automatic real db(input real ratio);
    return 20.0 * $log10(ratio);
  endfunction

  // Frequency plan of the tone runs: every NCO at a quarter of the sample rate, so that a converter
  // tone at 0.375 + d lands at +0.125 + d in its band (upper crossover) and one at 0.125 + d lands at
  // -0.125 + d (lower crossover). Crossover k then sits at output frequency -0.25 + 0.25 k.
  localparam [31:0] NCO_QUARTER = 32'h4000_0000;

  task automatic set_nco_all();
    for (int b = 0; b < 4; b++)
      reg_write(band_reg(b, BAND_NCO_FREQ), NCO_QUARTER);
  endtask

  function automatic real crossover_freq(input int k);
    return -0.25 + 0.25 * k;
  endfunction

  // Puts a common tone at crossover k + offset into converters k and k+1 with the given phases.
  task automatic crossover_tone(input int k, input real offset, input real amp, input real phase_low,
                                input real phase_high);
    tone_amp[k][1] = amp;
    tone_freq[k][1] = 0.375 + offset;
    tone_phase[k][1] = phase_low;
    tone_amp[k + 1][0] = amp;
    tone_freq[k + 1][0] = 0.125 + offset;
    tone_phase[k + 1][0] = phase_high;
  endtask

  function automatic real expected_crossover(input int k, input real offset, input real amp);
    return amp * (band_gain(0.125 + offset) + band_gain(-0.125 + offset));
  endfunction

  int          phase_now [0:2];
  int          integ_now [0:2];

  task automatic read_loop_state();
    for (int k = 0; k < 3; k++) begin
      read_signed24(st_reg(ST_PHASE0 + 8'(4 * k)), phase_now[k]);
      read_signed24(st_reg(ST_INTEG0 + 8'(4 * k)), integ_now[k]);
    end
  endtask

  task automatic loop_enable(input bit enable);
    logic [31:0] data;
    reg_read(st_reg(ST_CTRL), data);
    reg_write(st_reg(ST_CTRL), {data[31:1], enable});
  endtask

  // REGISTERS RUN
  int partition_wait_min;
  int partition_wait_max;

  task automatic note_partition_waits(input string what);
    if (last_resp != RESP_OKAY)
      return;
    if (last_waits < 1)
      fail($sformatf("%s: partition access completed with no wait state", what));
    if (last_waits < partition_wait_min)
      partition_wait_min = last_waits;
    if (last_waits > partition_wait_max)
      partition_wait_max = last_waits;
  endtask

  task automatic fabric_check(input [11:0] addr, input [31:0] expected, input string what);
    reg_check(addr, 32'hFFFF_FFFF, expected, what);
    if (last_resp == RESP_OKAY && last_waits != 0)
      fail($sformatf("%s: fabric register %h took %0d wait states", what, addr, last_waits));
  endtask

  task automatic part_check(input [11:0] addr, input [31:0] mask, input [31:0] expected, input string what);
    reg_check(addr, mask, expected, what);
    note_partition_waits(what);
  endtask

  function automatic [31:0] identity_tap(input int k);
    return (k == 0) ? 32'h0000_1000 : 32'h0000_0000;
  endfunction

  int eq_taps;

  task automatic check_band_reset(input int b, input string what);
    logic [31:0] data;
    part_check(band_reg(b, BAND_CTRL), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_GAIN), 32'hFFFF_FFFF, 32'h4000, what);
    part_check(band_reg(b, BAND_OFFSET), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_NCO_FREQ), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_NCO_PHASE), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_DESKEW), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_PROFILE), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_TAP_ADDR), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, BAND_LMS), 32'hFFFF_F0FF, 32'h8, what);
    part_check(band_reg(b, BAND_TRAIN), 32'hFFFF_00FF, 32'h2000_0000, what);
    part_check(band_reg(b, BAND_MISS_COUNT), 32'hFFFF_FFFF, 32'h0, what);
    reg_read(band_reg(b, BAND_INFO), data);
    if (data[3:0] < 3 || data[3:0] > 6)
      fail($sformatf("%s: band %0d INFO reads %h, EQ_TAPS outside 3..6", what, b, data));
    else if (b == 0)
      eq_taps = data[3:0];
    else if (data[3:0] != eq_taps)
      fail($sformatf("%s: band %0d INFO reports %0d taps, band 0 %0d", what, b, data[3:0], eq_taps));
    part_check(band_reg(b, 8'h3C), 32'hFFFF_FFFF, 32'h0, what);
    for (int k = 0; k < eq_taps; k++)
      part_check(band_reg(b, BAND_TAP0 + 8'(4 * k)), 32'hFFFF_FFFF, identity_tap(k), what);
    part_check(band_reg(b, BAND_TAP0 + 8'(4 * eq_taps)), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, 8'h80), 32'hFFFF_FFFF, 32'h0, what);
    part_check(band_reg(b, 8'hFC), 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // Loop register reset values from the stitcher register table
  localparam logic [31:0] KP_RESET  = 32'h380;
  localparam logic [31:0] KI_RESET  = 32'h1C0;
  localparam logic [31:0] COH_RESET = 32'hA30;
  logic [31:0] kp_reset = KP_RESET;
  logic [31:0] ki_reset = KI_RESET;

  task automatic check_stitcher_reset(input string what);
    part_check(st_reg(ST_CTRL), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(ST_STATUS), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(ST_KP), 32'hFFFF_FFFF, kp_reset, what);
    part_check(st_reg(ST_KI), 32'hFFFF_FFFF, ki_reset, what);
    part_check(st_reg(ST_BAND0_PHASE), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(ST_COH), 32'hFFFF_FFFF, COH_RESET, what);
    part_check(st_reg(ST_CAP_ADDR), 32'hFFFF_FFFF, 32'h0, what);
    for (int k = 0; k < 3; k++) begin
      part_check(st_reg(ST_PHASE0 + 8'(4 * k)), 32'hFFFF_FFFF, 32'h0, what);
      part_check(st_reg(ST_INTEG0 + 8'(4 * k)), 32'hFFFF_FFFF, 32'h0, what);
    end
    part_check(st_reg(8'h24), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(8'h3C), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(8'h4C), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(8'h54), 32'hFFFF_FFFF, 32'h0, what);
    part_check(st_reg(8'hFC), 32'hFFFF_FFFF, 32'h0, what);
  endtask

  task automatic write_check(input [11:0] addr, input [31:0] value, input [31:0] mask, input [31:0] expected,
                             input string what);
    reg_write(addr, value);
    reg_check(addr, mask, expected, what);
  endtask

  task automatic poll_irq_status(input [4:0] mask, input [4:0] expected, input string what);
    logic [31:0] data;
    int          tries;
    tries = 0;
    reg_read(IRQ_STATUS_ADDR, data);
    while ((data[4:0] & mask) !== expected && tries < 40) begin
      reg_read(IRQ_STATUS_ADDR, data);
      tries++;
    end
    if ((data & {27'd0, mask}) !== {27'd0, expected} || data[31:5] !== 27'd0)
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic band_fields(input int b);
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] delta;
    string       what;
    what = $sformatf("band %0d fields", b);
    write_check(band_reg(b, BAND_CTRL), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3, what);
    write_check(band_reg(b, BAND_CTRL), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(band_reg(b, BAND_GAIN), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, what);
    write_check(band_reg(b, BAND_GAIN), 32'h4000, 32'hFFFF_FFFF, 32'h4000, what);

    // OFFSET may read back sign-extended
    reg_write(band_reg(b, BAND_OFFSET), 32'hFFFF_FFFF);
    reg_read(band_reg(b, BAND_OFFSET), data);
    if (data[13:0] !== 14'h3FFF || (data[31:14] !== 18'h0 && data[31:14] !== 18'h3FFFF))
      fail($sformatf("%s: OFFSET reads %h after writing ones", what, data));
    write_check(band_reg(b, BAND_OFFSET), 32'h1555, 32'hFFFF_FFFF, 32'h1555, what);
    write_check(band_reg(b, BAND_OFFSET), 32'h0, 32'hFFFF_FFFF, 32'h0, what);

    write_check(band_reg(b, BAND_NCO_FREQ), 32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'hA5A5_5A5A, what);
    reg_write(band_reg(b, BAND_NCO_FREQ), 32'h0001_0000);
    reg_read(band_reg(b, BAND_NCO_PHASE), first);
    reg_read(band_reg(b, BAND_NCO_PHASE), data);
    delta = data - first;
    if (delta[15:0] !== 16'h0 || delta[31:16] == 0 || delta[31:16] > 2000)
      fail($sformatf("%s: NCO_PHASE moved by %h between reads at NCO_FREQ 0x10000", what, delta));
    reg_write(band_reg(b, BAND_NCO_FREQ), 32'h0);
    write_check(band_reg(b, BAND_NCO_PHASE), 32'h89AB_CDEF, 32'hFFFF_FFFF, 32'h89AB_CDEF, what);
    write_check(band_reg(b, BAND_NCO_PHASE), 32'h0, 32'hFFFF_FFFF, 32'h0, what);

    write_check(band_reg(b, BAND_DESKEW), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF, what);
    write_check(band_reg(b, BAND_DESKEW), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(band_reg(b, BAND_TAP_ADDR), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3F, what);
    write_check(band_reg(b, BAND_TAP_ADDR), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(band_reg(b, BAND_LMS), 32'hFFFF_FFFF, 32'hFFFF_F0FF, 32'hF, what);
    write_check(band_reg(b, BAND_LMS), 32'h3, 32'hFFFF_F0FF, 32'h3, what);
    write_check(band_reg(b, BAND_LMS), 32'h8, 32'hFFFF_F0FF, 32'h8, what);
    write_check(band_reg(b, BAND_TRAIN), 32'hFFFF_FFFF, 32'hFFFF_00FF, 32'hFFFF_00FF, what);
    write_check(band_reg(b, BAND_TRAIN), 32'h2000_0000, 32'hFFFF_00FF, 32'h2000_0000, what);

    // read-only and unmapped words ignore writes
    reg_read(band_reg(b, BAND_INFO), first);
    write_check(band_reg(b, BAND_INFO), ~first, 32'hFFFF_FFFF, first, what);
    write_check(band_reg(b, BAND_MISS_COUNT), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
    write_check(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
    for (int k = 0; k < eq_taps; k++)
      write_check(band_reg(b, BAND_TAP0 + 8'(4 * k)), 32'h0ABC_DEF1, 32'hFFFF_FFFF, identity_tap(k), what);
    write_check(band_reg(b, 8'h3C), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
    write_check(band_reg(b, 8'hC0), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
    reg_check(band_reg(b, BAND_GAIN), 32'hFFFF_FFFF, 32'h4000, what);
  endtask

  task automatic band_taps(input int b);
    logic [31:0] data;
    logic [27:0] stored [0:7];
    logic [27:0] junk [0:7];
    int          profile;
    string       what;
    what = $sformatf("band %0d tap store", b);
    profile = 1 + b;

    // save the identity taps over junk in profile 0
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'h0);
    for (int k = 0; k < 8; k++) begin
      junk[k] = 28'($urandom) | 28'h1;
      reg_write(band_reg(b, BAND_TAP_DATA), {4'd0, junk[k]});
    end
    reg_check(band_reg(b, BAND_TAP_ADDR), 32'hFFFF_FFFF, 32'h8, what);
    reg_write(band_reg(b, BAND_TAP_SAVE), 32'h1);
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'h0);
    for (int k = 0; k < 8; k++)
      reg_check(band_reg(b, BAND_TAP_DATA), 32'h0FFF_FFFF, (k < eq_taps) ? identity_tap(k) : {4'd0, junk[k]}, what);
    reg_check(band_reg(b, BAND_TAP_ADDR), 32'hFFFF_FFFF, 32'h8, what);

    // load a profile and read it back through the working taps
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'(8 * profile));
    for (int k = 0; k < 8; k++) begin
      stored[k] = 28'($urandom);
      reg_write(band_reg(b, BAND_TAP_DATA), {4'd0, stored[k]});
    end
    reg_write(band_reg(b, BAND_PROFILE), 32'(profile));
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'(8 * profile + 1));
    reg_check(band_reg(b, BAND_TAP_DATA), 32'h0FFF_FFFF, {4'd0, stored[1]}, what);
    reg_check(band_reg(b, BAND_PROFILE), 32'hFFFF_FFFF, 32'(profile), what);
    for (int k = 0; k < eq_taps; k++)
      reg_check(band_reg(b, BAND_TAP0 + 8'(4 * k)), 32'hFFFF_FFFF, {4'd0, stored[k]}, what);

    // the address wraps at the top of the store
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'h3F);
    reg_read(band_reg(b, BAND_TAP_DATA), data);
    reg_check(band_reg(b, BAND_TAP_ADDR), 32'hFFFF_FFFF, 32'h0, what);

    write_check(band_reg(b, BAND_PROFILE), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7, what);
    reg_write(band_reg(b, BAND_PROFILE), 32'h0);
    for (int k = 0; k < eq_taps; k++)
      reg_check(band_reg(b, BAND_TAP0 + 8'(4 * k)), 32'hFFFF_FFFF, identity_tap(k), what);
    reg_write(band_reg(b, BAND_TAP_ADDR), 32'h0);
  endtask

  task automatic stitcher_fields();
    string what;
    what = "stitcher fields";
    write_check(st_reg(ST_CTRL), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3, what);
    write_check(st_reg(ST_CTRL), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(st_reg(ST_KP), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFF, what);
    write_check(st_reg(ST_KI), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFF, what);
    write_check(st_reg(ST_KP), kp_reset, 32'hFFFF_FFFF, kp_reset, what);
    write_check(st_reg(ST_KI), ki_reset, 32'hFFFF_FFFF, ki_reset, what);
    write_check(st_reg(ST_BAND0_PHASE), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF_FFFF, what);
    write_check(st_reg(ST_BAND0_PHASE), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(st_reg(ST_COH), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFF, what);
    write_check(st_reg(ST_COH), COH_RESET, 32'hFFFF_FFFF, COH_RESET, what);
    write_check(st_reg(ST_CAP_ADDR), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3FF, what);
    write_check(st_reg(ST_CAP_ADDR), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    for (int k = 0; k < 3; k++) begin
      write_check(st_reg(ST_PHASE0 + 8'(4 * k)), 32'hFFAB_CDE0 + k, 32'hFFFF_FFFF, 32'h00AB_CDE0 + k, what);
      write_check(st_reg(ST_INTEG0 + 8'(4 * k)), 32'h0012_3456, 32'hFFFF_FFFF, 32'h0, what);
    end
    for (int k = 0; k < 3; k++)
      write_check(st_reg(ST_PHASE0 + 8'(4 * k)), 32'h0, 32'hFFFF_FFFF, 32'h0, what);
    write_check(st_reg(ST_STATUS), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
    write_check(st_reg(8'h3C), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // WALKING PATTERNS
  // The held write data is sampled in clk_sample a fixed time after the fabric raises req, and that
  // time differs between the two clk_fabric edges of the 5 ns pattern of the clocks. The patterns
  // therefore alternate the edge of the address phase, after the previous handshake has closed.
  task automatic fabric_align(input bit parity);
    fabric_cycles(3);
    @(negedge clk_fabric);
    while (fabric_count[0] != parity)
      @(negedge clk_fabric);
  endtask

  task automatic walk_field(input [11:0] addr, input [31:0] mask, input [31:0] restore, input string what);
    logic [31:0] value;
    logic [31:0] data;
    for (int position = 0; position < 32; position++) begin
      if (!mask[position])
        continue;
      for (int zeros = 0; zeros < 2; zeros++) begin
        value = (zeros == 1) ? ~(32'h1 << position) : (32'h1 << position);
        fabric_align(position[0] ^ zeros[0]);
        ahb_single(1'b1, addr, value, HSIZE_WORD, 1'b1);
        if (last_resp != RESP_OKAY)
          fail($sformatf("%s: write %h = %h ended %s", what, addr, value, resp_name(last_resp)));
        reg_read(addr, data);
        if (last_resp == RESP_OKAY && data !== (value & mask))
          fail($sformatf("%s: walking %s at bit %0d, %h reads %h, expected %h", what, zeros ? "zero" : "one",
                         position, addr, data, value & mask));
      end
    end
    reg_write(addr, restore);
  endtask

  task automatic walking_patterns();
    for (int b = 0; b < 4; b++) begin
      walk_field(band_reg(b, BAND_NCO_FREQ), 32'hFFFF_FFFF, 32'h0, $sformatf("band %0d NCO_FREQ", b));
      walk_field(band_reg(b, BAND_GAIN), 32'h0000_FFFF, 32'h4000, $sformatf("band %0d GAIN", b));
      walk_field(band_reg(b, BAND_TRAIN), 32'hFFFF_00FF, 32'h2000_0000, $sformatf("band %0d TRAIN", b));
    end
    walk_field(st_reg(ST_KP), 32'h0000_0FFF, kp_reset, "KP");
    walk_field(st_reg(ST_KI), 32'h0000_0FFF, ki_reset, "KI");
    walk_field(st_reg(ST_BAND0_PHASE), 32'h00FF_FFFF, 32'h0, "BAND0_PHASE");
    for (int k = 0; k < 3; k++)
      walk_field(st_reg(ST_PHASE0 + 8'(4 * k)), 32'h00FF_FFFF, 32'h0, $sformatf("PHASE %0d", k));
  endtask

  localparam integer CAPTURE_WORDS = 20;

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Band term of crossover k's buffer word for the frame that ends at output last, taken from the
  // recorded stream, which equals that band's term while it alone carries a signal.
  function automatic logic [31:0] frame_sum(input int crossover, input longint last);
    int     sum_i;
    int     sum_q;
    int     i;
    int     q;
    longint turn;
    sum_i = 0;
    sum_q = 0;
    for (longint n = last - 3; n <= last; n++) begin
      if (n < 0)
        continue;
      i = int'($signed(history_word[n % HISTORY][15:0]));
      q = int'($signed(history_word[n % HISTORY][31:16]));
      turn = ((1 - crossover) * n) % 4;
      if (turn < 0)
        turn += 4;
      case (turn)
        0: begin
          sum_i += i;
          sum_q += q;
        end
        1: begin
          sum_i -= q;
          sum_q += i;
        end
        2: begin
          sum_i -= i;
          sum_q -= q;
        end
        default: begin
          sum_i += q;
          sum_q -= i;
        end
      endcase
    end
    return {sat16(sum_q >>> 2), sat16(sum_i >>> 2)};
  endfunction

  // The oldest twelve words and the newest eight of each buffer are read.
  function automatic int capture_word(input int index);
    return (index < 12) ? index : 256 - CAPTURE_WORDS + index;
  endfunction

  // Fewest captured words that miss their place when word 0 is taken as the frame sum of each recorded
  // frame in turn and word w as the one w frames later. The frozen frame is not known to the cycle, so
  // the sequence is placed as a whole.
  function automatic int capture_misses(input int crossover, input logic [31:0] words [0:CAPTURE_WORDS-1],
                                        output longint first);
    longint oldest;
    longint last;
    int     fewest;
    int     misses;
    oldest = (history_count > HISTORY) ? history_count - HISTORY : 0;
    fewest = CAPTURE_WORDS;
    first = -1;
    for (longint start = crossover + 1; start < history_count; start += 4) begin
      if (oldest > 0 && start - 3 < oldest)
        continue;
      misses = 0;
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        last = start + 4 * capture_word(w);
        if (last >= history_count || frame_sum(crossover, last) != words[w])
          misses++;
      end
      if (misses < fewest) begin
        fewest = misses;
        first = start;
      end
    end
    return fewest;
  endfunction

  task automatic capture_zero(input [9:0] address, input string what);
    reg_write(st_reg(ST_CAP_ADDR), {22'd0, address});
    reg_check(st_reg(ST_CAP_LO), 32'hFFFF_FFFF, 32'h0, what);
    reg_check(st_reg(ST_CAP_HI), 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // CAPTURE ANSWER TIME
  // A frozen capture read answers in c + 6 or c + 7, once its buffer word has been read, and a
  // TAP_DATA read in c + 6. A capture read that starts on the same clk_fabric edge of the 5 ns
  // clock pattern as the TAP_DATA read must therefore take at least as many wait states.
  int tap_read_waits [0:1];

  task automatic reference_waits();
    for (int parity = 0; parity < 2; parity++) begin
      fabric_align(parity[0]);
      ahb_single(1'b0, band_reg(0, BAND_TAP_DATA), 32'd0, HSIZE_WORD, 1'b1);
      if (last_resp != RESP_OKAY)
        fail($sformatf("TAP_DATA read for the reference wait ended %s", resp_name(last_resp)));
      tap_read_waits[parity] = last_waits;
    end
    $display("TAP_DATA read takes %0d and %0d wait states on the two clk_fabric edges", tap_read_waits[0],
             tap_read_waits[1]);
  endtask

  task automatic capture_read(input [7:0] offset, input bit parity, output logic [31:0] data, input string what);
    fabric_align(parity);
    ahb_single(1'b0, st_reg(offset), 32'd0, HSIZE_WORD, 1'b1);
    data = last_rdata;
    if (last_resp != RESP_OKAY)
      fail($sformatf("%s: capture read %h ended %s", what, offset, resp_name(last_resp)));
    else if (last_waits < tap_read_waits[parity])
      fail($sformatf("%s: capture read %h took %0d wait states, a TAP_DATA read from the same edge %0d", what,
                     offset, last_waits, tap_read_waits[parity]));
  endtask

  // With one band alone carrying a signal the output equals that band's term at the summing adder,
  // so the frozen words of the two buffers of its crossovers must be frame sums of the output, one
  // frame apart, and every other half word reads 0.
  task automatic capture_pass(input int band);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] words [0:CAPTURE_WORDS-1];
    int          misses;
    int          word;
    longint      first;
    bit          quiet;
    string       what;
    tones_off();
    tone_amp[band][0] = 3000.0;
    tone_freq[band][0] = 0.0913;
    noise_amp[band] = 400.0;
    adc_mode = 2;
    sample_cycles(2500);
    capture_zero({2'd0, 8'd255}, "capture word read with freeze clear");
    capture_zero({2'd2, 8'd7}, "capture word read with freeze clear");
    reg_write(st_reg(ST_CTRL), 32'h2);
    sample_cycles(50);
    capture_zero({2'd3, 8'd255}, "capture buffer field 3");
    capture_zero({2'd3, 8'd0}, "capture buffer field 3");
    for (int buffer = 0; buffer < 3; buffer++) begin
      what = $sformatf("band %0d alone, capture buffer %0d", band, buffer);
      quiet = 1'b1;
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        word = capture_word(w);
        reg_write(st_reg(ST_CAP_ADDR), {22'd0, 2'(buffer), 8'(word)});
        capture_read(ST_CAP_LO, w[0], low, what);
        capture_read(ST_CAP_HI, ~w[0], high, what);
        if (buffer != band && low !== 32'h0)
          fail($sformatf("%s word %0d: band %0d term %h, expected 0", what, word, buffer, low));
        if (buffer + 1 != band && high !== 32'h0)
          fail($sformatf("%s word %0d: band %0d term %h, expected 0", what, word, buffer + 1, high));
        words[w] = (buffer == band) ? low : high;
        if (words[w] != 32'h0)
          quiet = 1'b0;
      end
      if (buffer != band && buffer + 1 != band)
        continue;

      // All-zero words would match any quiet stretch of the stream.
      if (quiet)
        fail($sformatf("%s: band %0d term is zero in every word", what, band));
      misses = capture_misses(buffer, words, first);
      if (misses != 0)
        fail($sformatf("%s: %0d of %0d words differ from the frame sums of the output", what, misses,
                       CAPTURE_WORDS));
      else
        $display("%s: words 0 to 11 and 248 to 255 are the frame sums ending at outputs %0d, %0d and so on",
                 what, first, first + 4);
    end
    reg_write(st_reg(ST_CTRL), 32'h0);
    reg_write(st_reg(ST_CAP_ADDR), 32'h0);
    tones_off();
    adc_mode = 0;
  endtask

  task automatic capture_check();
    reference_waits();
    capture_pass(1);
    capture_pass(2);
  endtask

  task automatic status_w1c();
    logic [31:0] data;

    // missing samples on band 2
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    gap(2, 3);
    sample_cycles(40);
    part_check(band_reg(2, BAND_STATUS), 32'hFFFF_FFFF, 32'h1, "band STATUS after a gap");
    part_check(band_reg(2, BAND_MISS_COUNT), 32'hFFFF_FFFF, 32'h3, "MISS_COUNT after a gap");
    poll_irq_status(5'h1F, 5'h04, "missing sample");
    if (irq !== 1'b1)
      fail("irq low with an enabled alarm pending");
    write_check(band_reg(2, BAND_STATUS), 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h1, "STATUS write of zero to bit 0");
    write_check(band_reg(2, BAND_STATUS), 32'h1, 32'hFFFF_FFFF, 32'h0, "STATUS write of one to bit 0");
    poll_irq_status(5'h1F, 5'h00, "missing sample cleared");
    fabric_cycles(2);
    if (irq !== 1'b0)
      fail("irq high after the alarm was cleared");
    part_check(band_reg(2, BAND_MISS_COUNT), 32'hFFFF_FFFF, 32'h3, "MISS_COUNT after STATUS clear");
    write_check(band_reg(2, BAND_MISS_COUNT), 32'h0, 32'hFFFF_FFFF, 32'h0, "MISS_COUNT write");

    // trim saturation on band 1
    reg_write(band_reg(1, BAND_GAIN), 32'hFFFF);
    tones_off();
    tone_amp[1][0] = 8000.0;
    tone_freq[1][0] = 0.0371;
    adc_mode = 2;
    sample_cycles(100);
    adc_mode = 0;
    reg_write(band_reg(1, BAND_GAIN), 32'h4000);
    sample_cycles(100);
    part_check(band_reg(1, BAND_STATUS), 32'h2, 32'h2, "band STATUS trim saturation");
    poll_irq_status(5'h0F, 5'h02, "trim saturation");
    write_check(band_reg(1, BAND_STATUS), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "band STATUS clear");
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    poll_irq_status(5'h0F, 5'h00, "trim saturation cleared");

    // sum saturation in the stitcher from four loud tones
    tones_off();
    for (int b = 0; b < 4; b++) begin
      tone_amp[b][0] = 8000.0;
      tone_freq[b][0] = 0.05 + 0.003 * b;
    end
    adc_mode = 2;
    sample_cycles(300);
    adc_mode = 0;
    tones_off();
    sample_cycles(300);
    part_check(st_reg(ST_STATUS), 32'h1, 32'h1, "stitcher STATUS sum saturation");
    reg_read(IRQ_STATUS_ADDR, data);
    if (data[4] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h misses the stitcher alarm", data));
    for (int b = 0; b < 4; b++)
      reg_write(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF);
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFE);
    part_check(st_reg(ST_STATUS), 32'h1, 32'h1, "stitcher STATUS write of zero to bit 0");
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    // Coherence holds [6:4] depend on the averages draining after the loud tones, so they are not judged.
    part_check(st_reg(ST_STATUS), 32'hFFFF_FF8F, 32'h0, "stitcher STATUS clear");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  task automatic protocol_checks();
    logic [31:0] data;

    // unmapped space and sizes other than a word
    expect_error(1'b0, 12'h600, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'h604, HSIZE_WORD, "unmapped");
    expect_error(1'b0, 12'h7FC, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'h800, HSIZE_WORD, "unmapped");
    expect_error(1'b0, 12'hABC, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'hFFC, HSIZE_WORD, "unmapped");
    expect_error(1'b0, 12'h005, HSIZE_WORD, "misaligned");
    expect_error(1'b1, 12'h006, HSIZE_WORD, "misaligned");
    expect_error(1'b0, 12'h10A, HSIZE_WORD, "misaligned");
    expect_error(1'b1, 12'h10B, HSIZE_WORD, "misaligned");
    expect_error(1'b0, 12'h503, HSIZE_WORD, "misaligned");
    reg_write(IRQ_ENABLE_ADDR, 32'h0A);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, ID_ADDR, 3'(size), "non-word size");
      expect_error(1'b1, IRQ_ENABLE_ADDR, 3'(size), "non-word size");
      if (size < 4) begin
        expect_error(1'b0, band_reg(0, BAND_GAIN), 3'(size), "non-word size");
        expect_error(1'b1, band_reg(0, BAND_GAIN), 3'(size), "non-word size");
      end
    end
    fabric_check(IRQ_ENABLE_ADDR, 32'h0A, "IRQ_ENABLE after rejected writes");
    reg_check(band_reg(0, BAND_GAIN), 32'hFFFF_FFFF, 32'h4000, "GAIN after rejected writes");

    // IDLE and BUSY get zero-wait OKAY and write nothing
    set_beat(0, 1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, IRQ_ENABLE_ADDR, 32'h15);
    set_beat(1, 1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, IRQ_ENABLE_ADDR, 32'h15);
    set_beat(2, 1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, band_reg(0, BAND_GAIN), 32'h1234);
    set_beat(3, 1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, IRQ_ENABLE_ADDR, 32'h15);
    set_beat(4, 1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, band_reg(0, BAND_GAIN), 32'h1234);
    ahb_exec(5, 1'b0);
    for (int k = 0; k < 5; k++)
      if (res_resp[k] != RESP_OKAY || res_waits[k] != 0)
        fail($sformatf("idle beat %0d ended %s after %0d waits", k, resp_name(res_resp[k]), res_waits[k]));
    fabric_check(IRQ_ENABLE_ADDR, 32'h0A, "IRQ_ENABLE after IDLE and BUSY beats");
    reg_check(band_reg(0, BAND_GAIN), 32'hFFFF_FFFF, 32'h4000, "GAIN after IDLE beats");

    // incrementing bursts with a BUSY beat are taken as singles
    set_beat(0, 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, st_reg(ST_KP), 32'h123);
    set_beat(1, 1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, st_reg(ST_KI), 32'h456);
    set_beat(2, 1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, st_reg(ST_BAND0_PHASE), 32'hDEAD);
    set_beat(3, 1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, st_reg(ST_BAND0_PHASE), 32'h789ABC);
    set_beat(4, 1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, st_reg(ST_COH), 32'h5A1);
    ahb_exec(5, 1'b0);
    for (int k = 0; k < 5; k++)
      if (res_resp[k] != RESP_OKAY || (k == 2 && res_waits[k] != 0))
        fail($sformatf("write burst beat %0d ended %s after %0d waits", k, resp_name(res_resp[k]), res_waits[k]));
    set_beat(0, 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, st_reg(ST_KP), 32'h0);
    set_beat(1, 1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, st_reg(ST_KI), 32'h0);
    set_beat(2, 1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, st_reg(ST_BAND0_PHASE), 32'h0);
    set_beat(3, 1'b1, HTRANS_BUSY, 1'b0, HSIZE_WORD, st_reg(ST_COH), 32'h0);
    set_beat(4, 1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, st_reg(ST_COH), 32'h0);
    ahb_exec(5, 1'b0);
    if (res_rdata[0] !== 32'h123 || res_rdata[1] !== 32'h456 || res_rdata[2] !== 32'h789ABC || res_rdata[4] !== 32'h5A1)
      fail($sformatf("read burst returned %h %h %h %h", res_rdata[0], res_rdata[1], res_rdata[2], res_rdata[4]));
    for (int k = 0; k < 5; k++)
      if (res_resp[k] != RESP_OKAY)
        fail($sformatf("read burst beat %0d ended %s", k, resp_name(res_resp[k])));
    reg_write(st_reg(ST_KP), kp_reset);
    reg_write(st_reg(ST_KI), ki_reset);
    reg_write(st_reg(ST_BAND0_PHASE), 32'h0);
    reg_write(st_reg(ST_COH), COH_RESET);

    // zero-wait fabric burst, then one that runs from fabric into band 0
    for (int k = 0; k < 4; k++)
      set_beat(k, 1'b1, k == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b0, HSIZE_WORD, 12'(4 * k), 32'h0);
    ahb_exec(4, 1'b0);
    if (res_rdata[0] !== ID_VALUE || res_rdata[1] !== 32'h0A || res_rdata[2] !== 32'h0 || res_rdata[3] !== 32'h1)
      fail($sformatf("fabric burst returned %h %h %h %h", res_rdata[0], res_rdata[1], res_rdata[2], res_rdata[3]));
    for (int k = 0; k < 4; k++)
      if (res_resp[k] != RESP_OKAY || res_waits[k] != 0)
        fail($sformatf("fabric burst beat %0d ended %s after %0d waits", k, resp_name(res_resp[k]), res_waits[k]));
    for (int k = 0; k < 4; k++)
      set_beat(k, 1'b1, k == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b0, HSIZE_WORD, 12'h0F8 + 12'(4 * k), 32'h0);
    ahb_exec(4, 1'b0);
    if (res_rdata[0] !== 32'h0 || res_rdata[1] !== 32'h0 || res_rdata[2] !== 32'h0 || res_rdata[3] !== 32'h0)
      fail($sformatf("mixed burst returned %h %h %h %h", res_rdata[0], res_rdata[1], res_rdata[2], res_rdata[3]));
    for (int k = 0; k < 4; k++)
      if (res_resp[k] != RESP_OKAY || (k < 2 && res_waits[k] != 0) || (k >= 2 && res_waits[k] == 0))
        fail($sformatf("mixed burst beat %0d ended %s after %0d waits", k, resp_name(res_resp[k]), res_waits[k]));
    set_beat(0, 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, band_reg(2, BAND_GAIN), 32'h3333);
    set_beat(1, 1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, band_reg(2, BAND_OFFSET), 32'h0123);
    set_beat(2, 1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, band_reg(2, BAND_NCO_FREQ), 32'h0);
    ahb_exec(3, 1'b0);
    reg_check(band_reg(2, BAND_GAIN), 32'hFFFF_FFFF, 32'h3333, "band burst");
    reg_check(band_reg(2, BAND_OFFSET), 32'hFFFF_FFFF, 32'h0123, "band burst");
    reg_write(band_reg(2, BAND_GAIN), 32'h4000);
    reg_write(band_reg(2, BAND_OFFSET), 32'h0);

    // an address phase while another slave holds HREADY low, then dropped, must not write
    @(negedge clk_fabric);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = HSIZE_WORD;
    ahb_haddr = IRQ_ENABLE_ADDR;
    repeat (2) @(negedge clk_fabric);
    bus_idle();
    other_slave_wait = 1'b0;
    ahb_hwdata = 32'h11;
    fabric_check(IRQ_ENABLE_ADDR, 32'h0A, "address phase during another slave's wait");

    // the same address phase held until HREADY rises is taken
    @(negedge clk_fabric);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = HSIZE_WORD;
    ahb_haddr = IRQ_ENABLE_ADDR;
    repeat (2) @(negedge clk_fabric);
    other_slave_wait = 1'b0;
    @(negedge clk_fabric);
    bus_idle();
    ahb_hwdata = 32'h11;
    #(SETTLE_NS);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("held address phase: write data phase not zero-wait OKAY");
    fabric_check(IRQ_ENABLE_ADDR, 32'h11, "address phase held through another slave's wait");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    partition_wait_min = 1000000;
    partition_wait_max = 0;
    eq_taps = 4;
    power_up();
    irq_quiet = 1'b1;

    // FABRIC REGISTERS
    fabric_check(ID_ADDR, ID_VALUE, "ID");
    fabric_check(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE reset");
    fabric_check(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS reset");
    fabric_check(RESET_STATUS_ADDR, 32'h1, "RESET_STATUS after power-up");
    for (int a = 12'h010; a < 12'h100; a += 4)
      fabric_check(12'(a), 32'h0, "fabric space");
    reg_write(ID_ADDR, 32'h0);
    fabric_check(ID_ADDR, ID_VALUE, "ID after write");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    fabric_check(IRQ_ENABLE_ADDR, 32'h1F, "IRQ_ENABLE ones");
    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0015);
    fabric_check(IRQ_ENABLE_ADDR, 32'h15, "IRQ_ENABLE pattern");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    reg_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    fabric_check(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after write");
    reg_write(RESET_STATUS_ADDR, 32'hFFFF_FFFF);
    fabric_check(RESET_STATUS_ADDR, 32'h1, "RESET_STATUS after write");
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    fabric_check(12'h010, 32'h0, "fabric space after write");
    fabric_check(12'h0FC, 32'h0, "fabric space after write");

    // PARTITION RESET VALUES
    reg_read(st_reg(ST_INFO), data);
    $display("stitcher INFO %h", data);
    for (int b = 0; b < 4; b++)
      check_band_reset(b, $sformatf("band %0d reset", b));
    $display("band EQ_TAPS %0d", eq_taps);
    check_stitcher_reset("stitcher reset");

    // WRITABLE FIELDS
    for (int b = 0; b < 4; b++)
      band_fields(b);
    stitcher_fields();
    walking_patterns();
    for (int b = 0; b < 4; b++)
      band_taps(b);
    capture_check();

    // STATUS BITS
    irq_quiet = 1'b0;
    status_w1c();
    protocol_checks();
    irq_quiet = 1'b1;

    // RESET_STATUS[1] after a sample reset
    reg_write(band_reg(0, BAND_GAIN), 32'h1234);
    reg_write(IRQ_ENABLE_ADDR, 32'h0C);
    sample_reset_pulse(RESET_SAMPLE_CYCLES);
    wait_sample_ready();
    fabric_check(RESET_STATUS_ADDR, 32'h3, "RESET_STATUS after a sample reset");
    reg_write(RESET_STATUS_ADDR, 32'h1);
    fabric_check(RESET_STATUS_ADDR, 32'h3, "RESET_STATUS write of zero to bit 1");
    reg_write(RESET_STATUS_ADDR, 32'h2);
    fabric_check(RESET_STATUS_ADDR, 32'h1, "RESET_STATUS write of one to bit 1");
    fabric_check(IRQ_ENABLE_ADDR, 32'h0C, "IRQ_ENABLE across a sample reset");
    check_band_reset(0, "band 0 after a sample reset");
    wait_wb_start();
    $display("partition accesses took %0d to %0d wait states", partition_wait_min, partition_wait_max);
  endtask

  // RESETS RUN
  localparam integer SET_SIZE = 8;
  logic [11:0] set_addr      [0:SET_SIZE-1];
  logic [31:0] set_mask      [0:SET_SIZE-1];
  logic [31:0] set_range     [0:SET_SIZE-1];
  logic [31:0] set_reset     [0:SET_SIZE-1];
  bit          set_fabric    [0:SET_SIZE-1];
  logic [31:0] set_value     [0:SET_SIZE-1];
  logic [31:0] set_alt       [0:SET_SIZE-1];
  bit          set_uncertain [0:SET_SIZE-1];
  bit          traffic_stop;

  // The range keeps random values clear of saturation, so that no alarm is raised by the traffic.
  task automatic set_entry(input int i, input [11:0] addr, input [31:0] mask, input [31:0] range,
                           input [31:0] reset_value, input bit fabric);
    set_addr[i] = addr;
    set_mask[i] = mask;
    set_range[i] = range;
    set_reset[i] = reset_value;
    set_fabric[i] = fabric;
    set_value[i] = reset_value;
    set_alt[i] = reset_value;
    set_uncertain[i] = 1'b0;
  endtask

  task automatic set_init();
    set_entry(0, band_reg(0, BAND_GAIN), 32'hFFFF, 32'h3FFF, 32'h4000, 1'b0);
    set_entry(1, band_reg(1, BAND_OFFSET), 32'h3FFF, 32'h07FF, 32'h0, 1'b0);
    set_entry(2, band_reg(2, BAND_DESKEW), 32'hFF, 32'hFF, 32'h0, 1'b0);
    set_entry(3, band_reg(3, BAND_TRAIN), 32'hFFFF_00FF, 32'hFFFF_00FF, 32'h2000_0000, 1'b0);
    set_entry(4, st_reg(ST_KP), 32'hFFF, 32'hFFF, kp_reset, 1'b0);
    set_entry(5, st_reg(ST_CAP_ADDR), 32'h3FF, 32'h3FF, 32'h0, 1'b0);
    set_entry(6, st_reg(ST_BAND0_PHASE), 32'hFF_FFFF, 32'hFF_FFFF, 32'h0, 1'b0);
    set_entry(7, IRQ_ENABLE_ADDR, 32'h1F, 32'h1F, 32'h0, 1'b1);
  endtask

  task automatic set_write(input int i);
    logic [31:0] value;
    value = $urandom & set_range[i];
    set_alt[i] = value;
    set_uncertain[i] = 1'b1;
    ahb_single(1'b1, set_addr[i], value, HSIZE_WORD, 1'b0);
    if (last_resp == RESP_OKAY) begin
      set_value[i] = value;
      set_uncertain[i] = 1'b0;
    end
  endtask

  task automatic set_read(input int i, input bit must_answer, input string what);
    logic [31:0] data;
    ahb_single(1'b0, set_addr[i], 32'h0, HSIZE_WORD, 1'b0);
    if (last_resp != RESP_OKAY) begin
      if (must_answer)
        fail($sformatf("%s: read %h ended %s", what, set_addr[i], resp_name(last_resp)));
      return;
    end
    data = last_rdata & set_mask[i];
    if (data == (set_value[i] & set_mask[i]) && last_rdata == data)
      set_uncertain[i] = 1'b0;
    else if (set_uncertain[i] && data == (set_alt[i] & set_mask[i]) && last_rdata == data) begin
      set_value[i] = set_alt[i];
      set_uncertain[i] = 1'b0;
    end else
      fail($sformatf("%s: %h reads %h, expected %h%s", what, set_addr[i], last_rdata, set_value[i],
                     set_uncertain[i] ? $sformatf(" or %h", set_alt[i]) : ""));
  endtask

  task automatic set_check(input string what);
    for (int i = 0; i < SET_SIZE; i++)
      set_read(i, 1'b1, what);
  endtask

  task automatic set_randomize();
    for (int i = 0; i < SET_SIZE; i++)
      set_write(i);
  endtask

  task automatic set_sample_reset();
    for (int i = 0; i < SET_SIZE; i++)
      if (!set_fabric[i]) begin
        set_value[i] = set_reset[i];
        set_uncertain[i] = 1'b0;
      end
  endtask

  task automatic set_fabric_reset();
    for (int i = 0; i < SET_SIZE; i++)
      if (set_fabric[i]) begin
        set_value[i] = set_reset[i];
        set_uncertain[i] = 1'b0;
      end
  endtask

  task automatic traffic(input int max_ops);
    int i;
    for (int n = 0; n < max_ops && !traffic_stop; n++) begin
      i = $urandom_range(SET_SIZE - 1, 0);
      if ($urandom_range(1, 0) == 1)
        set_write(i);
      else
        set_read(i, 1'b0, "traffic");
    end
  endtask

  real reset_length_ns;

  // Sample reset at the current instant, released at an arbitrary point of clk_sample.
  task automatic sample_reset_async(input real length);
    assert_sample_reset();
    #(length);
    if (wb_valid !== 1'b0)
      fail("wb_valid still high at the end of a sample reset");
    rst_sample_n = 1'b1;
    release_count = sample_count;
    wb_armed = 1'b1;
  endtask

  task automatic fabric_reset_hold(input int cycles);
    rst_fabric_n = 1'b0;
    bus_idle();
    repeat (cycles) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // Partition access in the first fabric cycle after a release: ERROR after a sample reset, OKAY with
  // exactly the register's own value after a fabric reset alone.
  localparam integer FIRST_ERROR = 0;
  localparam integer FIRST_OKAY  = 1;

  task automatic first_partition_read(input int i, input bit aligned, input int expect_mode, input string what);
    ahb_single(1'b0, set_addr[i], 32'h0, HSIZE_WORD, aligned);
    if (last_resp == RESP_ERROR && expect_mode == FIRST_OKAY)
      fail($sformatf("%s: first partition access after a fabric reset ended ERROR", what));
    if (last_resp == RESP_ERROR)
      return;
    if (expect_mode == FIRST_ERROR)
      fail($sformatf("%s: first partition access after release ended %s, expected ERROR", what,
                     resp_name(last_resp)));
    else if (last_resp != RESP_OKAY)
      fail($sformatf("%s: first partition access after release ended %s", what, resp_name(last_resp)));
    else if (last_rdata !== (set_value[i] & set_mask[i]) && !(set_uncertain[i] && last_rdata === (set_alt[i] & set_mask[i])))
      fail($sformatf("%s: first partition read of %h returned %h, expected %h", what, set_addr[i], last_rdata,
                     set_value[i]));
  endtask

  logic [31:0] first_value;

  task automatic first_fabric_access(input bit aligned, input string what);
    logic [31:0] value;
    value = $urandom & 32'h1F;
    first_value = value;
    ahb_single(1'b1, IRQ_ENABLE_ADDR, value, HSIZE_WORD, aligned);
    if (last_resp != RESP_OKAY || last_waits != 0)
      fail($sformatf("%s: first fabric write after release ended %s after %0d waits", what, resp_name(last_resp),
                     last_waits));
    else
      set_value[7] = value;
    ahb_single(1'b0, IRQ_ENABLE_ADDR, 32'h0, HSIZE_WORD, 1'b0);
    if (last_resp != RESP_OKAY || last_rdata !== value)
      fail($sformatf("%s: IRQ_ENABLE reads %h after writing %h in the first cycle", what, last_rdata, value));
  endtask

  task automatic check_no_alarm(input string what);
    logic [31:0] data;
    reg_read(IRQ_STATUS_ADDR, data);
    if (data !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h with no alarm expected", what, data));
  endtask

  task automatic recover(input string what);
    wait_sample_ready();
    set_check(what);
    wait_wb_start();
    check_no_alarm(what);
  endtask

  task automatic midtraffic_reset(input int kind);
    string what;
    what = kind == 0 ? "sample reset in traffic" : "fabric reset in traffic";
    traffic_stop = 1'b0;
    fork
      traffic(400);
      begin
        #(real'($urandom_range(900, 200)) + real'($urandom_range(999, 0)) / 1000.0);
        traffic_stop = 1'b1;
        if (kind == 0) begin
          sample_reset_async(reset_length_ns + real'($urandom_range(20, 0)));
          @(negedge clk_fabric);
          first_partition_read(0, 1'b1, FIRST_ERROR, what);
        end else begin
          @(posedge clk_fabric);
          #0.2;
          fabric_reset_hold(RESET_FABRIC_CYCLES + $urandom_range(4, 0));
          first_fabric_access(1'b1, what);
        end
      end
    join
    if (kind == 0)
      set_sample_reset();
    else begin
      set_fabric_reset();
      set_value[7] = first_value;
    end
    recover(what);
  endtask

  // Minimum-length resets from a random state: 0 sample alone, 1 fabric alone, 2 both together.
  task automatic minimum_reset(input int kind);
    string what;
    what = $sformatf("minimum %s reset", kind == 0 ? "sample" : kind == 1 ? "fabric" : "double");
    set_randomize();
    traffic($urandom_range(12, 2));
    sample_cycles($urandom_range(40, 0));
    #(real'($urandom_range(999, 0)) / 1000.0);
    if (kind == 0) begin
      sample_reset_async(reset_length_ns);
      @(negedge clk_fabric);
      first_fabric_access(1'b1, what);
      set_sample_reset();
    end else begin
      @(posedge clk_fabric);
      #0.2;
      if (kind == 2)
        assert_sample_reset();
      rst_fabric_n = 1'b0;
      bus_idle();
      repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
      @(negedge clk_fabric);
      if (kind == 2) begin
        if (wb_valid !== 1'b0)
          fail("wb_valid still high at the end of a sample reset");
        rst_sample_n = 1'b1;
        release_count = sample_count;
        wb_armed = 1'b1;
      end
      rst_fabric_n = 1'b1;
      set_fabric_reset();
      if (kind == 2)
        set_sample_reset();
      if (kind == 2)
        first_partition_read(5, 1'b1, FIRST_ERROR, what);
      else
        first_fabric_access(1'b1, what);
    end
    recover(what);
    if (kind != 1) begin
      reg_check(RESET_STATUS_ADDR, 32'hFFFF_FFFF, kind == 0 ? 32'h3 : 32'h1, what);
      reg_write(RESET_STATUS_ADDR, 32'h2);
    end
  endtask

  int  access_cycles [0:1];
  bit  access_done;

  // Reset asserted just after rising edge c of a partition access (c = -1 before its address phase).
  task automatic cycle_reset(input int kind, input bit write, input int c);
    string       what;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          resp;
    logic [31:0] rdata;
    what = $sformatf("%s reset at cycle %0d of a partition %s", kind == 0 ? "sample" : kind == 1 ? "fabric" : "double",
                     c, write ? "write" : "read");
    old_value = $urandom & 32'h3FFF;
    new_value = old_value ^ 32'h1A5A;
    ahb_single(1'b1, set_addr[0], old_value, HSIZE_WORD, 1'b0);
    set_value[0] = old_value;
    set_write(5);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    set_value[7] = 32'h1F;
    access_done = 1'b0;
    @(posedge clk_fabric);
    #0.1;
    fork
      begin
        ahb_single(write, set_addr[0], new_value, HSIZE_WORD, 1'b0);
        resp = last_resp;
        rdata = last_rdata;
        access_done = 1'b1;
      end
      begin
        repeat (c + 1) @(posedge clk_fabric);
        if (kind == 0) begin
          #(0.1 + real'($urandom_range(2200, 0)) / 1000.0);
          assert_sample_reset();
          #(reset_length_ns);
          if (!access_done)
            fail($sformatf("%s: access still open at the end of the reset", what));
          if (wb_valid !== 1'b0)
            fail("wb_valid still high at the end of a sample reset");
          rst_sample_n = 1'b1;
          release_count = sample_count;
          wb_armed = 1'b1;
          @(negedge clk_fabric);
          if (c[0] == 1'b0)
            first_partition_read(0, 1'b1, FIRST_ERROR, what);
          else
            first_fabric_access(1'b1, what);
        end else begin
          #0.1;
          if (kind == 2)
            assert_sample_reset();
          rst_fabric_n = 1'b0;
          repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
          @(negedge clk_fabric);
          if (!access_done)
            fail($sformatf("%s: access still open at the end of the reset", what));
          if (kind == 2) begin
            rst_sample_n = 1'b1;
            release_count = sample_count;
            wb_armed = 1'b1;
          end
          rst_fabric_n = 1'b1;
          if (c[0] == 1'b0 || kind == 2)
            first_partition_read(5, 1'b1, kind == 2 ? FIRST_ERROR : FIRST_OKAY, what);
          else
            first_fabric_access(1'b1, what);
        end
      end
    join

    if (!write && resp == RESP_OKAY && rdata !== old_value)
      fail($sformatf("%s: read returned %h, expected %h", what, rdata, old_value));
    if (write) begin
      set_alt[0] = new_value;
      set_uncertain[0] = (resp != RESP_OKAY);
      if (resp == RESP_OKAY)
        set_value[0] = new_value;
    end
    if (kind != 1)
      set_sample_reset();
    if (kind != 0)
      set_fabric_reset();
    if (c[0] == 1'b1 && kind != 2)
      set_value[7] = first_value;
    wait_sample_ready();
    set_check(what);
    if (kind != 1) begin
      reg_write(RESET_STATUS_ADDR, 32'h2);
      wait_wb_start();
    end
    check_no_alarm(what);
  endtask

  // RESET DETERMINISM
  // The same configuration and stimulus run three times, each from a reset that starts at the same
  // point of the 10 ns pattern of the two clocks, so that every access lands in the same sample cycle.
  // The first run is the reference. A state that a reset fails to clear shows as a difference in the
  // output stream or in the registers read at fixed times after the release.
  localparam integer DET_START     = 500;     // sample cycles from release to the stream start
  localparam integer DET_CYCLES    = 6500;    // sample cycles from release compared
  localparam integer DET_SNAPSHOTS = 4;
  localparam integer DET_REGS      = 11;

  logic [32:0] det_trace [0:DET_CYCLES-1];
  logic [31:0] det_reference [0:DET_SNAPSHOTS*DET_REGS-1];
  int          det_mode;                      // 0 idle, 1 record, 2 compare
  longint      det_origin;
  int          det_mismatches;
  longint      det_first;

  always @(negedge clk_sample) begin
    longint index;
    index = sample_count - det_origin;
    if (det_mode != 0 && index >= 0 && index < DET_CYCLES) begin
      if (det_mode == 1)
        det_trace[index] = {wb_valid, wb_q, wb_i};
      else if (det_trace[index] !== {wb_valid, wb_q, wb_i}) begin
        if (det_mismatches == 0)
          det_first = index;
        det_mismatches++;
      end
    end
  end

  function automatic [11:0] det_register(input int index);
    if (index < 4)
      return band_reg(index, BAND_STATUS);
    if (index == 4)
      return st_reg(ST_STATUS);
    if (index < 8)
      return st_reg(ST_PHASE0 + 8'(4 * (index - 5)));
    return st_reg(ST_INTEG0 + 8'(4 * (index - 8)));
  endfunction

  task automatic det_wait(input longint cycles);
    while (sample_count - det_origin < cycles)
      @(posedge clk_sample);
  endtask

  // kind 0 resets the sample domain, kind 1 both domains together.
  task automatic det_window(input int window, input int kind);
    logic [31:0] data;
    logic [11:0] kp;
    logic [11:0] ki;
    string       what;
    what = $sformatf("reset determinism, run %0d after a %s reset", window, kind == 0 ? "sample" : "double");

    // converters quiet, valid low
    adc_mode = 1;
    stream_running = 1'b0;
    tones_off();
    for (int b = 0; b < 4; b++) begin
      gap_left[b] = 0;
      gap_delay[b] = -1;
    end

    @(negedge clk_fabric);
    while (fabric_count % 4 != 0)
      @(negedge clk_fabric);
    assert_sample_reset();
    if (kind == 1) begin
      rst_fabric_n = 1'b0;
      bus_idle();
    end
    repeat (RESET_FABRIC_CYCLES + 2) @(negedge clk_fabric);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    release_count = sample_count;
    det_origin = sample_count;
    wb_armed = 1'b1;
    det_mismatches = 0;
    det_mode = (window == 0) ? 1 : 2;

    // configuration before the stream start
    wait_sample_ready();
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    reg_write(RESET_STATUS_ADDR, 32'h2);
    set_nco_all();
    reg_write(band_reg(0, BAND_GAIN), 32'h5000);
    reg_write(band_reg(2, BAND_OFFSET), 32'h20);
    reg_write(band_reg(3, BAND_DESKEW), 32'h5);
    reg_write(st_reg(ST_PHASE0), 32'h20_0000);
    reg_write(st_reg(ST_PHASE0 + 8'd4), 32'h50_0000);
    reg_write(st_reg(ST_PHASE0 + 8'd8), 32'hA0_0000);
    apply_loop_gains(kp, ki);
    reg_write(st_reg(ST_CTRL), 32'h1);
    if (sample_count - det_origin >= DET_START)
      fail($sformatf("%s: configuration not written within %0d cycles", what, DET_START));

    // stimulus from a fixed cycle, one missing sample on band 1
    det_wait(DET_START);
    crossover_tone(0, -0.0083, 2000.0, 0.10, 0.35);
    crossover_tone(1, 0.0011, 2000.0, 0.20, 0.70);
    crossover_tone(2, 0.0097, 2000.0, 0.60, 0.05);
    tone_amp[0][0] = 1500.0;
    tone_freq[0][0] = 0.2137;
    tone_amp[3][1] = 1500.0;
    tone_freq[3][1] = 0.2871;
    gap_delay[1] = 1200;
    adc_mode = 2;

    for (int n = 0; n < DET_SNAPSHOTS; n++) begin
      det_wait(DET_START + 600 + 1400 * n);
      for (int r = 0; r < DET_REGS; r++) begin
        reg_read(det_register(r), data);
        if (window == 0)
          det_reference[n * DET_REGS + r] = data;
        else if (data !== det_reference[n * DET_REGS + r])
          fail($sformatf("%s: %h reads %h at snapshot %0d, the first run read %h", what, det_register(r), data, n,
                         det_reference[n * DET_REGS + r]));
      end
    end
    det_wait(DET_CYCLES);
    det_mode = 0;
    if (det_mismatches != 0)
      fail($sformatf("%s: wb differs in %0d of %0d cycles, first %0d cycles after the release", what, det_mismatches,
                     DET_CYCLES, det_first));
    adc_mode = 0;
    tones_off();
  endtask

  task automatic reset_determinism();
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    det_window(0, 0);
    det_window(1, 0);
    det_window(2, 1);
  endtask

  task automatic run_resets();
    reset_length_ns = (20.0 * sample_period > 8.0 * fabric_period) ? 20.0 * sample_period : 8.0 * fabric_period;
    power_up();
    set_init();
    adc_mode = 2;
    tone_amp[0][0] = 2500.0;
    tone_freq[0][0] = 0.0713;
    wait_wb_start();
    irq_quiet = 1'b1;

    // resets alone in traffic
    set_randomize();
    midtraffic_reset(0);
    midtraffic_reset(1);
    midtraffic_reset(0);
    midtraffic_reset(1);

    // minimum length from a random state
    for (int kind = 0; kind < 3; kind++)
      minimum_reset(kind);

    // every fabric cycle of a partition read and write
    ahb_single(1'b0, set_addr[0], 32'h0, HSIZE_WORD, 1'b0);
    access_cycles[0] = last_waits + 1;
    ahb_single(1'b1, set_addr[0], set_value[0], HSIZE_WORD, 1'b0);
    access_cycles[1] = last_waits + 1;
    $display("partition read takes %0d data-phase cycles, write %0d", access_cycles[0], access_cycles[1]);
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int c = -1; c <= access_cycles[write] + 1; c++)
          cycle_reset(kind, write[0], c);
    set_check("end of resets");
    reset_determinism();
  endtask

  // EVENTS RUN
  int miss_total [0:3];

  task automatic wait_irq(input bit level, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (irq !== level) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: irq did not go %0d within %0d fabric cycles", what, level, limit));
        return;
      end
    end
  endtask

  // One burst of missing samples one cycle apart: on one band, or one each on neighbouring bands.
  task automatic event_burst(input int length, input bit spread, input int band);
    logic [3:0]  bands;
    logic [31:0] data;
    string       what;
    what = $sformatf("burst of %0d %s band %0d", length, spread ? "across bands from" : "on", band);
    bands = 4'h0;
    sample_cycles($urandom_range(9, 0));
    @(posedge clk_sample);
    if (!spread) begin
      gap_left[band] = length;
      bands[band] = 1'b1;
      miss_total[band] += length;
    end else
      for (int j = 0; j < length; j++) begin
        gap_delay[(band + j) % 4] = j;
        bands[(band + j) % 4] = 1'b1;
        miss_total[(band + j) % 4] += 1;
      end
    wait_irq(1'b1, 20, what);
    reg_read(IRQ_STATUS_ADDR, data);
    if (data !== {28'd0, bands})
      fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, data, bands));
    for (int b = 0; b < 4; b++)
      if (bands[b]) begin
        part_check(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF, 32'h1, what);
        reg_write(band_reg(b, BAND_STATUS), 32'h1);
      end
    wait_irq(1'b0, 20, what);
    reg_read(IRQ_STATUS_ADDR, data);
    if (data !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h after clearing", what, data));
  endtask

  task automatic run_events();
    logic [31:0] data;
    partition_wait_min = 1000000;
    partition_wait_max = 0;
    power_up();
    adc_mode = 0;
    for (int b = 0; b < 4; b++)
      miss_total[b] = 0;
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);

    // 200 bursts, 50 of each length, every other one spread over bands
    for (int n = 0; n < 200; n++)
      event_burst(1 + n % 4, (n / 4) % 2 == 1, $urandom_range(3, 0));
    for (int b = 0; b < 4; b++)
      part_check(band_reg(b, BAND_MISS_COUNT), 32'hFFFF_FFFF, 32'(miss_total[b]), "MISS_COUNT after the bursts");

    // a masked alarm shows in IRQ_STATUS alone until enabled
    reg_write(IRQ_ENABLE_ADDR, 32'h1E);
    gap(0, 1);
    poll_irq_status(5'h1F, 5'h01, "masked alarm");
    fabric_cycles(10);
    if (irq !== 1'b0)
      fail("irq high with its alarm masked");
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    wait_irq(1'b1, 4, "alarm unmasked");
    reg_write(band_reg(0, BAND_STATUS), 32'h1);
    wait_irq(1'b0, 20, "masked alarm cleared");

    // a fabric reset with an alarm pending
    gap(2, 2);
    wait_irq(1'b1, 20, "alarm before a fabric reset");
    @(posedge clk_fabric);
    #0.2;
    fabric_reset_hold(RESET_FABRIC_CYCLES);
    fabric_cycles(1);
    if (irq !== 1'b0)
      fail("irq high after a fabric reset cleared IRQ_ENABLE");
    fabric_check(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after a fabric reset");
    poll_irq_status(5'h1F, 5'h04, "alarm pending across a fabric reset");
    reg_write(IRQ_ENABLE_ADDR, 32'h04);
    wait_irq(1'b1, 4, "alarm pending across a fabric reset");
    reg_write(band_reg(2, BAND_STATUS), 32'h1);
    wait_irq(1'b0, 20, "alarm cleared after a fabric reset");

    // a new alarm after software cleared STATUS
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    for (int n = 0; n < 3; n++) begin
      gap(3, 1);
      wait_irq(1'b1, 20, "repeated alarm");
      reg_write(band_reg(3, BAND_STATUS), 32'h1);
      wait_irq(1'b0, 20, "repeated alarm cleared");
    end

    // a sample reset drops a pending alarm
    gap(1, 1);
    wait_irq(1'b1, 20, "alarm before a sample reset");
    sample_reset_pulse(RESET_SAMPLE_CYCLES);
    wait_irq(1'b0, 20, "alarm through a sample reset");
    wait_sample_ready();
    fabric_check(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after a sample reset");
    reg_write(RESET_STATUS_ADDR, 32'h2);

    // stitcher alarm from a saturated sum
    tones_off();
    for (int b = 0; b < 4; b++) begin
      tone_amp[b][0] = 8000.0;
      tone_freq[b][0] = 0.05 + 0.003 * b;
    end
    adc_mode = 2;
    wait_irq(1'b1, 400, "stitcher alarm");
    adc_mode = 0;
    tones_off();
    sample_cycles(300);
    reg_read(IRQ_STATUS_ADDR, data);
    if (data[4] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h misses the stitcher alarm", data));
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    for (int b = 0; b < 4; b++)
      reg_write(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF);
    poll_irq_status(5'h1F, 5'h00, "stitcher alarm cleared");
  endtask

  // LOOP RUN
  real crossover_offset [0:2];

  task automatic check_crossover_level(input int k, input real tolerance_db, input string what);
    real amplitude;
    real rms;
    real expected;
    measure_tone(crossover_freq(k) + crossover_offset[k], 1024, amplitude, rms);
    expected = expected_crossover(k, crossover_offset[k], tone_amp[k][1]);
    $display("%s: crossover %0d level %0.1f, coherent sum %0.1f (%0.2f dB)", what, k, amplitude, expected,
             db(amplitude / expected));
    if (db(amplitude / expected) > tolerance_db || db(amplitude / expected) < -tolerance_db)
      fail($sformatf("%s: crossover %0d level %0.1f is %0.2f dB from the coherent sum %0.1f", what, k, amplitude,
                     db(amplitude / expected), expected));
  endtask

  // Judges the sum, limit and mismatch bits and the hold bit of the crossovers in mask. A crossover
  // without signal is left out, because its hold bit is not part of these checks.
  task automatic check_loop_status(input int mask, input string what);
    logic [31:0] data;
    logic [31:0] judged;
    judged = 32'h8F | {25'd0, mask[2:0], 4'd0};
    reg_read(st_reg(ST_STATUS), data);
    if ((data & judged) != 0)
      fail($sformatf("%s: stitcher STATUS %h", what, data));
  endtask

  // A locked loop may hold a few steps while it acquires, because its own phase motion lowers the
  // coherence of the averages, and such a step sets its STATUS bit. The bits are therefore cleared
  // once the loop has settled, and the checks that follow judge the tracking loop.
  task automatic clear_after_lock();
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
  endtask

  // Measures the rate of crossover k's phase accumulator in units a cycle, unwrapping every 256 cycles.
  task automatic phase_rate(input int k, input int steps, output real rate);
    int     previous;
    longint unwrapped;
    longint start_cycle;
    read_signed24(st_reg(ST_PHASE0 + 8'(4 * k)), previous);
    start_cycle = sample_count;
    unwrapped = 0;
    for (int n = 0; n < steps; n++) begin
      sample_cycles(256);
      read_signed24(st_reg(ST_PHASE0 + 8'(4 * k)), phase_now[k]);
      unwrapped += wrap24(phase_now[k] - previous);
      previous = phase_now[k];
    end
    rate = real'(unwrapped) / real'(sample_count - start_cycle);
  endtask

  // Settling rule of the loop design: 6000 cycles after the loop starts, and from then on, the
  // accumulator read every 256 cycles stays within 1 degree of that reading.
  localparam integer SETTLE_CYCLES = 6000;

  task automatic check_settled(input int k, input longint start_cycle, input string what, output int settled);
    int  reference;
    int  worst;
    int  value;
    while (sample_count - start_cycle < SETTLE_CYCLES)
      @(posedge clk_sample);
    read_signed24(st_reg(ST_PHASE0 + 8'(4 * k)), reference);
    worst = 0;
    for (int n = 0; n < 12; n++) begin
      sample_cycles(256);
      read_signed24(st_reg(ST_PHASE0 + 8'(4 * k)), value);
      if (wrap24(value - reference) > worst)
        worst = wrap24(value - reference);
      if (-wrap24(value - reference) > worst)
        worst = -wrap24(value - reference);
    end
    settled = value;
    $display("%s: crossover %0d at %0.2f deg, within %0.2f deg after %0d cycles", what, k,
             real'(value) / UNITS_PER_DEGREE, real'(worst) / UNITS_PER_DEGREE, SETTLE_CYCLES);
    if (real'(worst) / UNITS_PER_DEGREE > 1.0)
      fail($sformatf("%s: crossover %0d still moves %0.2f deg after %0d cycles", what, k,
                     real'(worst) / UNITS_PER_DEGREE, SETTLE_CYCLES));
  endtask

  task automatic setup_tone_run(output logic [11:0] kp, output logic [11:0] ki);
    power_up();
    tones_off();
    adc_mode = 2;
    set_nco_all();
    apply_loop_gains(kp, ki);
  endtask

  // A fresh sample reset and one common tone at crossover k with random phases. The reset clears every
  // integrator, so the silent crossovers keep their phase whatever their hold does.
  task automatic lock_crossover(input int k, input real amp, output longint start_cycle);
    logic [11:0] kp;
    logic [11:0] ki;
    sample_reset_pulse(RESET_SAMPLE_CYCLES);
    wait_sample_ready();
    reg_write(RESET_STATUS_ADDR, 32'h2);
    tones_off();
    for (int j = 0; j < 3; j++)
      crossover_offset[j] = 0.0;
    set_nco_all();
    crossover_tone(k, 0.0, amp, real'($urandom) / 4294967296.0, real'($urandom) / 4294967296.0);
    reg_write(st_reg(ST_PHASE0 + 8'(4 * k)), $urandom & 32'hFF_FFFF);
    sample_cycles(1000);
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    apply_loop_gains(kp, ki);
    loop_enable(1'b1);
    start_cycle = sample_count;
  endtask

  task automatic run_loop();
    logic [11:0] kp;
    logic [11:0] ki;
    longint      start_cycle;
    int          settled;
    int          before_step;
    real         moved;
    real         rate;
    real         expected_rate;
    logic [31:0] data;
    int          held_phase;
    int          held_integ;

    // closed loops against the model, bit for bit
    run_tracking("tracking");

    // PHASE writes while the loops run, against the model at the latency that band 0's DESKEW
    // writes in the same run give
    run_timed("retune");

    setup_tone_run(kp, ki);

    // lock from random phases, one crossover at a time
    for (int k = 0; k < 3; k++) begin
      lock_crossover(k, 3000.0, start_cycle);
      check_settled(k, start_cycle, "lock", settled);
      clear_after_lock();
      check_crossover_level(k, 0.3, "after lock");
      check_loop_status(1 << k, "after lock");
    end

    // 10 degree phase step on band 2, taken by crossover 1
    lock_crossover(1, 3000.0, start_cycle);
    check_settled(1, start_cycle, "lock", before_step);
    clear_after_lock();
    band_shift[2] = band_shift[2] + 10.0 / 360.0;
    check_settled(1, sample_count, "phase step", settled);
    moved = real'(wrap24(settled - before_step)) / UNITS_PER_DEGREE;
    $display("crossover 1 moved %0.2f deg after a 10 deg step on band 2", moved);
    if (moved > -9.0 || moved < -11.0)
      fail($sformatf("crossover 1 moved %0.2f deg after a 10 deg step on band 2, expected -10", moved));
    check_crossover_level(1, 0.3, "after the phase step");
    check_loop_status(2, "after the phase step");

    // band 2 drifts to 200 kHz over 28 us
    drift_target[2] = 2.0e-4;
    drift_rate[2] = 2.0e-4 / 28000.0;
    for (int n = 0; n < 7; n++) begin
      sample_cycles(3000);
      check_crossover_level(1, 0.3, "during the ramp");
    end
    sample_cycles(3000);
    phase_rate(1, 8, rate);
    expected_rate = -2.0e-4 * 16777216.0;
    read_loop_state();
    $display("crossover 1 phase rate %0.1f units a cycle for a drift of %0.1f, integrator %0d", rate, expected_rate,
             integ_now[1]);
    if (rate / expected_rate > 1.03 || rate / expected_rate < 0.97)
      fail($sformatf("crossover 1 phase rate %0.1f units a cycle does not follow the drift %0.1f", rate, expected_rate));
    check_crossover_level(1, 0.3, "after the ramp");
    check_loop_status(2, "after the ramp");

    // crossover 1 without a common signal holds
    tone_freq[1][1] = 0.375 + 0.012;
    tone_freq[2][0] = 0.125 - 0.012;
    sample_cycles(14000);
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    sample_cycles(1000);
    reg_read(st_reg(ST_STATUS), data);
    if (data[5] !== 1'b1 || data[3:0] !== 4'h0 || data[7] !== 1'b0)
      fail($sformatf("no common signal at crossover 1: STATUS %h, expected the hold of crossover 1", data));
    read_signed24(st_reg(ST_PHASE0 + 8'd4), held_phase);
    read_signed24(st_reg(ST_INTEG0 + 8'd4), held_integ);
    sample_cycles(2000);
    read_loop_state();
    if (phase_now[1] != held_phase || integ_now[1] != held_integ)
      fail($sformatf("crossover 1 moved while held: phase %0d to %0d, integrator %0d to %0d", held_phase,
                     phase_now[1], held_integ, integ_now[1]));
  endtask

  // SWEEP RUN
  task automatic run_sweep();
    logic [11:0] kp;
    logic [11:0] ki;
    longint      start_cycle;
    int          settled;
    real         amplitude;
    real         rms;
    real         expected;
    real         deviation;
    real         worst;
    real         measured_min;
    real         measured_max;
    real         expected_min;
    real         expected_max;
    real         offset;

    setup_tone_run(kp, ki);
    for (int k = 0; k < 3; k++) begin
      lock_crossover(k, 3000.0, start_cycle);
      check_settled(k, start_cycle, "sweep lock", settled);
      clear_after_lock();
      worst = 0.0;
      measured_min = 1.0e9;
      measured_max = 0.0;
      expected_min = 1.0e9;
      expected_max = 0.0;
      for (int step = -5; step <= 5; step++) begin
        offset = 0.01 * step;
        tone_freq[k][1] = 0.375 + offset;
        tone_freq[k + 1][0] = 0.125 + offset;
        sample_cycles(400);
        measure_tone(crossover_freq(k) + offset, 512, amplitude, rms);
        expected = expected_crossover(k, offset, 3000.0);
        deviation = db(amplitude / expected);
        if (deviation > worst || -deviation > worst)
          worst = deviation < 0.0 ? -deviation : deviation;
        if (amplitude < measured_min)
          measured_min = amplitude;
        if (amplitude > measured_max)
          measured_max = amplitude;
        if (expected < expected_min)
          expected_min = expected;
        if (expected > expected_max)
          expected_max = expected;
        if (deviation > 0.25 || deviation < -0.25)
          fail($sformatf("crossover %0d at offset %0.3f: level %0.1f is %0.2f dB from the coherent sum %0.1f", k, offset,
                         amplitude, deviation, expected));
      end
      $display("crossover %0d: output flatness %0.3f dB over +-0.05 (coherent sum %0.3f dB), worst deviation %0.3f dB",
               k, db(measured_max / measured_min), db(expected_max / expected_min), worst);
      check_loop_status(1 << k, "after the sweep");
    end
  endtask

  // WORKLOAD RUN
  // Tones at all three crossovers, offset as in the loop design's interaction study, plus a free tone in
  // the outer bands and noise everywhere. The stitcher alarm is left out of IRQ_ENABLE, because
  // crossover beats may hold a loop for a moment.
  task automatic run_workload();
    logic [11:0] kp;
    logic [11:0] ki;
    longint      start_count;
    longint      start_cycle;
    real         ratio;
    real         amplitude;
    real         rms;

    setup_tone_run(kp, ki);
    crossover_offset[0] = -0.0083;
    crossover_offset[1] = 0.0011;
    crossover_offset[2] = 0.0097;
    for (int k = 0; k < 3; k++)
      crossover_tone(k, crossover_offset[k], 2000.0, real'($urandom) / 4294967296.0, real'($urandom) / 4294967296.0);
    tone_amp[0][0] = 1500.0;
    tone_freq[0][0] = 0.2137;
    tone_amp[3][1] = 1500.0;
    tone_freq[3][1] = 0.2871;
    for (int b = 0; b < 4; b++)
      noise_amp[b] = 150.0;
    loop_enable(1'b1);
    wait_wb_start();
    sample_cycles(3000);
    reg_write(st_reg(ST_STATUS), 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'h0F);
    irq_quiet = 1'b1;

    // steady window with register traffic alongside
    start_count = wb_count;
    start_cycle = sample_count;
    fork
      sample_cycles(4096);
      for (int n = 0; n < 8; n++)
        read_loop_state();
    join
    ratio = real'(wb_count - start_count) / real'(sample_count - start_cycle);
    $display("FIGURE wb_samples_per_cycle %0.3f", ratio);
    if (ratio < 1.0)
      fail($sformatf("wb throughput %0.3f samples a cycle", ratio));

    for (int k = 0; k < 3; k++)
      check_crossover_level(k, 0.5, "workload");
    measure_tone(0.0, 2048, amplitude, rms);
    $display("workload output rms %0.1f", rms);
    if (rms < 1000.0 || rms > 20000.0)
      fail($sformatf("workload output rms %0.1f outside the expected range", rms));
    if (wb_saturated != 0)
      fail($sformatf("%0d saturated output samples", wb_saturated));
    for (int b = 0; b < 4; b++)
      part_check(band_reg(b, BAND_STATUS), 32'hFFFF_FFFF, 32'h0, "workload band STATUS");
    check_loop_status(0, "workload");
    $display("FIGURE cycles %0d", sample_count - release_count);
  endtask

  // VECTOR RUNS
  localparam integer EXPECT_WORDS = 21;

  logic [31:0] cfg_mem [0:CFG_WORDS_MAX-1];
  logic [31:0] expect_mem [0:EXPECT_WORDS*STREAMS_MAX];

  // Word 5b + j of NAME.expect.hex is band b's STATUS, MISS_COUNT or working tap 0 to 2, and the last
  // word the stitcher STATUS. No register reads all ones, so that value marks a missing word.
  function automatic [11:0] expected_register(input int index);
    localparam logic [7:0] OFFSETS [0:4] = '{BAND_STATUS, BAND_MISS_COUNT, 8'h40, 8'h44, 8'h48};
    if (index == EXPECT_WORDS - 1)
      return st_reg(ST_STATUS);
    return band_reg(index / 5, OFFSETS[index % 5]);
  endfunction

  function automatic string expected_name(input int index);
    localparam string NAMES [0:4] = '{"STATUS", "MISS_COUNT", "tap 0", "tap 1", "tap 2"};
    if (index == EXPECT_WORDS - 1)
      return "stitcher STATUS";
    return $sformatf("band %0d %s", index / 5, NAMES[index % 5]);
  endfunction

  // A run with writes in traffic holds one block of words for each of its model streams.
  task automatic check_expected_registers(input string name, input int block, input int blocks);
    int          words;
    logic [31:0] data;
    logic [31:0] expected;
    for (int k = 0; k <= EXPECT_WORDS * STREAMS_MAX; k++)
      expect_mem[k] = 32'hFFFF_FFFF;
    $readmemh({vector_dir, "/", name, ".expect.hex"}, expect_mem);
    words = 0;
    while (words <= EXPECT_WORDS * STREAMS_MAX && expect_mem[words] != 32'hFFFF_FFFF)
      words++;
    if (words == 0) begin
      fail($sformatf("%s.expect.hex missing or empty in %s", name, vector_dir));
      return;
    end
    if (words != EXPECT_WORDS * blocks) begin
      fail($sformatf("%s.expect.hex holds %0d words, expected %0d", name, words, EXPECT_WORDS * blocks));
      return;
    end
    for (int k = 0; k < EXPECT_WORDS; k++) begin
      expected = expect_mem[EXPECT_WORDS * block + k];
      reg_read(expected_register(k), data);
      if (last_resp == RESP_OKAY && data !== expected)
        fail($sformatf("%s: %s (%h) reads %h, expected %h", name, expected_name(k), expected_register(k), data,
                       expected));
    end
    $display("%s: %0d end-of-run registers compared", name, EXPECT_WORDS);
  endtask

  bit vectors_done;
  int cfg_count;

  task automatic vector_load(input string name, output bit loaded);
    int cfg_words;
    loaded = 1'b0;
    for (int k = 0; k < CFG_WORDS_MAX; k++)
      cfg_mem[k] = 32'hFFFF_FFFF;
    for (int k = 0; k < ADC_LINES_MAX; k++)
      adc_mem[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < WB_LINES_MAX; k++)
      wb_mem[k] = 33'h1_0000_0000;
    $readmemh({vector_dir, "/", name, ".cfg"}, cfg_mem);
    $readmemh({vector_dir, "/", name, ".adc.hex"}, adc_mem);
    $readmemh({vector_dir, "/", name, ".wb.hex"}, wb_mem);
    cfg_words = 0;
    while (cfg_words < CFG_WORDS_MAX && cfg_mem[cfg_words] != 32'hFFFF_FFFF)
      cfg_words++;
    adc_lines = 0;
    while (adc_lines < ADC_LINES_MAX && adc_mem[adc_lines] != 64'hFFFF_FFFF_FFFF_FFFF)
      adc_lines++;
    wb_lines = 0;
    while (wb_lines < WB_LINES_MAX && wb_mem[wb_lines][32] == 1'b0)
      wb_lines++;
    $display("%s: %0d register writes, %0d converter samples, %0d output samples", name, cfg_words / 2, adc_lines,
             wb_lines);
    if (adc_lines == 0 || wb_lines == 0) begin
      fail($sformatf("%s: vector files missing or empty in %s", name, vector_dir));
      return;
    end
    if (cfg_words % 2 != 0)
      fail($sformatf("%s.cfg holds an address without data", name));
    if (adc_mem[0][59:56] !== 4'hF)
      fail($sformatf("%s.adc.hex: line 0 is not valid on every band, so the bands would start apart", name));
    cfg_count = cfg_words;
    loaded = 1'b1;
  endtask

  // Power-up, the configuration, then the converter lines from STREAM_GAP cycles later.
  task automatic vector_start();
    adc_mode = 1;
    wb_compare = 1'b0;
    vectors_done = 1'b0;
    power_up();
    wb_index = 0;
    wb_mismatches = 0;
    wb_compare = 1'b1;
    for (int k = 0; k + 1 < cfg_count; k += 2)
      reg_write(cfg_mem[k][11:0], cfg_mem[k + 1]);
    sample_cycles(STREAM_GAP);
    @(negedge clk_fabric);
    while (fabric_count % 2 != 0)
      @(negedge clk_fabric);
    timed_origin = fabric_count;
    @(posedge clk_sample);
    stream_line = 0;
    stream_running = 1'b1;
    wait (stream_line != 0);
  endtask

  task automatic timed_writes(input string name);
    longint edge_count;
    for (int w = 0; w < timed_count; w++) begin
      edge_count = timed_origin + 2 * longint'(timed_mem[3 * w]);
      @(negedge clk_fabric);
      if (fabric_count > edge_count) begin
        fail($sformatf("%s: timed write %0d found the bus busy past its slot %0d", name, w, timed_mem[3 * w]));
        return;
      end
      while (fabric_count < edge_count)
        @(negedge clk_fabric);
      ahb_single(1'b1, timed_mem[3 * w + 1][11:0], timed_mem[3 * w + 2], HSIZE_WORD, 1'b1);
      if (last_resp != RESP_OKAY)
        fail($sformatf("%s: timed write %h = %h ended %s", name, timed_mem[3 * w + 1][11:0], timed_mem[3 * w + 2],
                       resp_name(last_resp)));
    end
  endtask

  task automatic timed_load(input string name, output bit loaded);
    int words;
    int entries;
    loaded = 1'b0;
    for (int k = 0; k < 3 * TIMED_MAX; k++)
      timed_mem[k] = 32'hFFFF_FFFF;
    for (int k = 0; k < ALT_MAX; k++)
      alt_mem[k] = {64{1'b1}};
    $readmemh({vector_dir, "/", name, ".timed"}, timed_mem);
    $readmemh({vector_dir, "/", name, ".alt.hex"}, alt_mem);
    words = 0;
    while (words < 3 * TIMED_MAX && timed_mem[words] != 32'hFFFF_FFFF)
      words++;
    alt_first = int'(alt_mem[0][47:32]);
    alt_latencies = int'(alt_mem[0][31:16]);
    alt_streams = int'(alt_mem[0][15:0]);
    if (words == 0 || words % 3 != 0 || alt_mem[0] === {64{1'b1}} || alt_latencies < 1 ||
        alt_latencies > STREAMS_MAX || alt_streams < 1 || alt_streams > alt_latencies) begin
      fail($sformatf("%s.timed or %s.alt.hex missing or malformed in %s", name, name, vector_dir));
      return;
    end
    timed_count = words / 3;
    for (int s = 0; s < STREAMS_MAX; s++) begin
      alt_next[s] = ALT_MAX;
      alt_misses[s] = 0;
      alt_first_miss[s] = -1;
    end
    for (int k = 0; k < alt_latencies; k++) begin
      alt_stream_of[k] = int'(alt_mem[1 + k][15:0]);
      alt_converged[k] = alt_mem[1 + k][16];
    end
    entries = 0;
    for (int k = 1 + alt_latencies; k < ALT_MAX && alt_mem[k] !== {64{1'b1}}; k++) begin
      if (alt_mem[k][63:56] == 8'd0 || alt_mem[k][63:56] >= 8'(alt_streams)) begin
        fail($sformatf("%s.alt.hex: word %0d names stream %0d of %0d", name, k, alt_mem[k][63:56], alt_streams));
        return;
      end
      if (alt_next[alt_mem[k][63:56]] == ALT_MAX)
        alt_next[alt_mem[k][63:56]] = k;
      entries++;
    end
    $display("%s: %0d writes in traffic, %0d model streams over latencies %0d to %0d, %0d differing words", name,
             timed_count, alt_streams, alt_first, alt_first + alt_latencies - 1, entries);
    loaded = 1'b1;
  endtask

  // The stream that matched, or -1 after a failure; every latency of the range that gives it is listed.
  int timed_match;

  task automatic timed_verdict(input string name);
    int    best;
    string latencies;
    timed_match = -1;
    best = 0;
    for (int s = 0; s < alt_streams; s++) begin
      if (alt_misses[s] < alt_misses[best])
        best = s;
      if (alt_misses[s] == 0 && timed_match < 0)
        timed_match = s;
    end
    if (timed_match < 0) begin
      fail($sformatf("%s: no model stream matches, the nearest (%0d) differs in %0d samples from sample %0d", name,
                     best, alt_misses[best], alt_first_miss[best]));
      return;
    end
    latencies = "";
    for (int k = 0; k < alt_latencies; k++)
      if (alt_stream_of[k] == timed_match) begin
        latencies = {latencies, $sformatf(" %0d", alt_first + k)};
        if (!alt_converged[k])
          fail($sformatf("%s: the stream of latency %0d matches, but its calibration does not converge there", name,
                         alt_first + k));
      end
    $display("%s: all %0d output samples match model stream %0d, writes reach the partitions at latency%s", name,
             wb_lines, timed_match, latencies);
  endtask

  task automatic vector_finish(input string name);
    int limit;
    limit = wb_lines + FILL_LIMIT + adc_lines;
    while (wb_index < wb_lines && limit > 0) begin
      @(posedge clk_sample);
      limit--;
    end
    if (wb_index < wb_lines)
      fail($sformatf("%s: only %0d of %0d output samples arrived", name, wb_index, wb_lines));
    if (timed_count == 0)
      $display("%s: %0d of %0d output samples differ", name, wb_mismatches, wb_lines);
    wb_compare = 1'b0;
    vectors_done = 1'b1;
  endtask

  task automatic run_vectors(input string name);
    bit loaded;
    vector_load(name, loaded);
    if (!loaded)
      return;
    vector_start();
    vector_finish(name);
    check_expected_registers(name, 0, 1);
  endtask

  task automatic run_timed(input string name);
    bit loaded;
    vector_load(name, loaded);
    if (!loaded)
      return;
    timed_load(name, loaded);
    if (!loaded)
      return;
    vector_start();
    fork
      vector_finish(name);
      timed_writes(name);
    join
    timed_count = 0;
    timed_verdict(name);
    if (timed_match >= 0)
      check_expected_registers(name, timed_match, alt_streams);
  endtask

  // CLOSED-LOOP TRACKING
  // NAME.loop.hex holds the model's INTEG and PHASE of every crossover, before frame 0 and after
  // each frame's pair, and in word 0 the cycles from converter sample 0 in which crossover 0 shows
  // its step of frame 0. The bench reads the six registers in turn while the loops run, each read
  // after the previous handshake has closed and on alternate clk_fabric edges. A read must equal
  // the model in some cycle between its address phase and its response, and one fixed delay from
  // the address phase must fit every read that starts on the same edge of the 5 ns clock pattern.
  localparam integer TRACE_MAX = 16384;

  logic [143:0] trace_mem [0:TRACE_MAX-1];
  int           trace_frames;
  int           trace_first [0:1];       // INTEG, PHASE
  int           trace_reads;
  int           trace_misses;
  logic [63:0]  trace_delays [0:1];      // delays that fit every read so far, by clk_fabric phase
  int           trace_phase_reads [0:1];

  task automatic trace_load(input string name, output bit loaded);
    loaded = 1'b0;
    for (int k = 0; k < TRACE_MAX; k++)
      trace_mem[k] = {144{1'b1}};
    $readmemh({vector_dir, "/", name, ".loop.hex"}, trace_mem);
    trace_frames = 0;
    while (trace_frames + 1 < TRACE_MAX && trace_mem[trace_frames + 1] !== {144{1'b1}})
      trace_frames++;
    if (trace_frames < 2 || trace_mem[0][143:32] !== 112'd0) begin
      fail($sformatf("%s.loop.hex missing, empty or without its cycle word in %s", name, vector_dir));
      return;
    end
    trace_first[0] = int'(trace_mem[0][31:16]);
    trace_first[1] = int'(trace_mem[0][15:0]);
    loaded = 1'b1;
  endtask

  // Register r: INTEG 0 to 2, then PHASE 0 to 2, as read over the bus in cycle c of the stream.
  function automatic logic [31:0] trace_value(input int r, input longint c);
    int          k;
    int          kind;
    longint      entry;
    logic [23:0] value;
    kind = r / 3;
    k = r % 3;
    entry = (c - trace_first[kind] - k >= 0) ? (c - trace_first[kind] - k) / 4 + 1 : 0;
    if (entry > trace_frames - 1)
      entry = trace_frames - 1;
    value = trace_mem[entry + 1][24 * (kind == 0 ? 3 + k : k) +: 24];
    return (kind == 0) ? {{8{value[23]}}, value} : {8'd0, value};
  endfunction

  function automatic string trace_name(input int r);
    return $sformatf("%s %0d", r < 3 ? "INTEG" : "PHASE", r % 3);
  endfunction

  task automatic trace_check(input int r);
    logic [31:0] data;
    logic [63:0] fits;
    longint      first;
    longint      last;
    int          phase;
    string       seen;
    fabric_align(r[0]);
    phase = int'(fabric_count % 2);
    first = sample_count - stream_origin;
    ahb_single(1'b0, st_reg(r < 3 ? ST_INTEG0 + 8'(4 * r) : ST_PHASE0 + 8'(4 * (r - 3))), 32'd0, HSIZE_WORD, 1'b1);
    last = sample_count - stream_origin;
    if (last_resp != RESP_OKAY) begin
      fail($sformatf("%s read ended %s", trace_name(r), resp_name(last_resp)));
      return;
    end
    data = last_rdata;
    if (last >= longint'(trace_first[0]) + 4 * (trace_frames - 1)) begin
      fail($sformatf("%s read in cycle %0d, past the model's trace", trace_name(r), last));
      return;
    end
    trace_reads++;
    fits = 64'd0;
    for (longint c = first; c <= last && c - first < 64; c++)
      if (trace_value(r, c) === data)
        fits[c - first] = 1'b1;
    if (fits == 64'd0) begin
      trace_misses++;
      seen = "";
      for (longint c = first; c <= last; c++)
        if (c == first || trace_value(r, c) !== trace_value(r, c - 1))
          seen = {seen, $sformatf(" %h", trace_value(r, c))};
      if (trace_misses <= 10)
        fail($sformatf("%s reads %h in cycles %0d to %0d, the model holds%s", trace_name(r), data, first, last, seen));
    end else begin
      trace_delays[phase] &= fits;
      trace_phase_reads[phase]++;
    end
  endtask

  task automatic trace_reads_while_running();
    trace_reads = 0;
    trace_misses = 0;
    for (int p = 0; p < 2; p++) begin
      trace_delays[p] = {64{1'b1}};
      trace_phase_reads[p] = 0;
    end
    while (!vectors_done)
      for (int r = 0; r < 6 && !vectors_done; r++)
        trace_check(r);
  endtask

  function automatic string delay_list(input logic [63:0] delays);
    string text;
    text = "";
    for (int d = 0; d < 64; d++)
      if (delays[d])
        text = {text, $sformatf(" %0d", d)};
    return text;
  endfunction

  task automatic run_tracking(input string name);
    bit loaded;
    vector_load(name, loaded);
    if (!loaded)
      return;
    trace_load(name, loaded);
    if (!loaded)
      return;
    vector_start();
    fork
      vector_finish(name);
      trace_reads_while_running();
    join
    $display("%s: %0d loop register reads, %0d differ from the model", name, trace_reads, trace_misses);
    if (trace_reads < 6 * 100)
      fail($sformatf("%s: only %0d loop register reads while the loops ran", name, trace_reads));
    for (int p = 0; p < 2; p++)
      if (trace_phase_reads[p] > 0) begin
        if (trace_delays[p] == 64'd0)
          fail($sformatf("%s: no single delay from the address phase fits the %0d reads in clk_fabric phase %0d",
                         name, trace_phase_reads[p], p));
        else
          $display("%s: %0d reads in clk_fabric phase %0d fit the model at a delay of%s cycles", name,
                   trace_phase_reads[p], p, delay_list(trace_delays[p]));
      end
    check_expected_registers(name, 0, 1);
  endtask


  // MAIN
  longint watchdog_ns;

  initial begin
    errors = 0;
    clocks_on = 1'b0;
    sample_period = 1.0;
    fabric_period = 2.5;
    fabric_offset = 0.37;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    other_slave_wait = 1'b0;
    ahb_haddr = 12'd0;
    ahb_hwdata = 32'd0;
    bus_idle();
    adc_mode = 0;
    sample_count = 0;
    release_count = 0;
    for (int b = 0; b < 4; b++) begin
      gap_left[b] = 0;
      gap_delay[b] = -1;
      adc_data[b] = 14'd0;
    end
    adc_valid = 4'hF;
    tones_off();
    adc_lines = 0;
    stream_running = 1'b0;
    stream_line = 0;
    stream_origin = 0;
    timed_count = 0;
    wb_armed = 1'b0;
    wb_started = 1'b0;
    wb_count = 0;
    wb_saturated = 0;
    wb_compare = 1'b0;
    wb_lines = 0;
    wb_index = 0;
    wb_mismatches = 0;
    history_count = 0;
    corr_on = 1'b0;
    corr_n = 0;
    irq_quiet = 1'b0;
    irq_reported = 1'b0;
    fabric_reset_edges = 0;
    fabric_count = 0;
    det_mode = 0;
    det_origin = 0;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    vector_dir = "tb/vectors";
    if ($value$plusargs("vectors=%s", vector_dir))
      $display("vectors from %s", vector_dir);
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 1.0;
    // The events run lets clk_fabric drift against clk_sample so that bursts meet every phase.
    if (test_name == "events")
      fabric_period = 2.5 * 1.0011;
    $display("test %s, clk_sample %0.3f ns, clk_fabric %0.4f ns", test_name, sample_period, fabric_period);
    clocks_on = 1'b1;

    case (test_name)
      "workload":    watchdog_ns = 200000;
      "registers":   watchdog_ns = 200000;
      "resets":      watchdog_ns = 300000;
      "events":      watchdog_ns = 300000;
      "loop":        watchdog_ns = 300000;
      "sweep":       watchdog_ns = 300000;
      default:       watchdog_ns = 400000;
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":    run_workload();
      "registers":   run_registers();
      "resets":      run_resets();
      "events":      run_events();
      "loop":        run_loop();
      "sweep":       run_sweep();
      // The bench may hold twelve runs, so the saturation-free datapath set and the one-rail
      // saturation set share one run, each from its own power-up.
      "datapath": begin
        run_vectors("datapath");
        run_vectors("rails");
      end
      // DESKEW writes in traffic share the gaps run.
      "gaps": begin
        run_vectors("gaps");
        run_timed("traffic");
      end
      // A calibration restarted in traffic, with eq_bypass set and cleared while it trains,
      // follows the calibration run.
      "calibration": begin
        run_vectors("calibration");
        run_timed("training");
      end
      // The LMS taps run into their limits after the datapath clamps.
      "saturation": begin
        run_vectors("saturation");
        run_vectors("wtap_rails");
      end
      "taps",
      "taps2": run_vectors(test_name);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
