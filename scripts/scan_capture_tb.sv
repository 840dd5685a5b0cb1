`timescale 1ps / 1ps

module scan_capture_tb;

  `include "scan_capture_chains.svh"

  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int COMPARED = 16;
  localparam int LOAD_CYCLES = LONGEST + COMPARED;
  localparam int WINDOW_CYCLES = 4;
  localparam int CYCLES = 2 * LOAD_CYCLES + WINDOW_CYCLES;

  // scan_en falls after the second edge of the window and rises after the third, which captures
  localparam int FALL_CYCLE = LOAD_CYCLES + 1;
  localparam int CAPTURE_CYCLE = LOAD_CYCLES + 2;

  // The four cycles of the window run at this period. Below the shift period axi_clk runs at half the clk rate
  // there, as in the functional mode, and rises with clk at the capture.
  int capture_period_ps = SHIFT_PERIOD_PS;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         eq_valid = 1'b0;
  logic         eq_ready;
  logic [127:0] eq_data = '0;
  logic [3:0]   eq_symbol = '0;
  logic         eq_slot_start = 1'b0;
  logic         eq_last = 1'b0;
  logic         dr_valid;
  logic         dr_ready = 1'b0;
  logic [127:0] dr_data;
  logic [3:0]   dr_symbol;
  logic         dr_slot_start;
  logic         dr_last;
  logic         dr_ptrs;
  logic [9:0]   dr_subcarrier;
  logic [511:0] thru_in_data = '0;
  logic [7:0]   thru_in_ctrl = '0;
  logic [511:0] thru_out_data;
  logic [7:0]   thru_out_ctrl;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  shawville_cpe dut (.*);

  // port bits as the header numbers them
  wire [521:0] inputs = {axi_rst_n, rst_n, thru_in_ctrl, thru_in_data};

  // Each chain flip-flop as the header foretells it (x where it cannot), and as a pure shift would leave it.
  localparam int LOADED = 0;
  localparam int CAPTURED = 1;
  localparam int UNLOADED = 2;
  logic state [CHAIN_COUNT][LONGEST];
  logic shift_only [CHAIN_COUNT][LONGEST];
  int   origin [CHAIN_COUNT][LONGEST];
  bit   observed [CHAIN_COUNT];
  bit   capture_done = 1'b0;

  logic pattern [CHAIN_COUNT][CYCLES];
  logic [31:0] lfsr;

  int errors = 0;
  int foretold = 0;
  int foretold_read = 0;
  int first_error [CHAIN_COUNT];
  int loaded_read [CHAIN_COUNT];
  int captured_read [CHAIN_COUNT];
  int not_shifted [CHAIN_COUNT];
  int unloaded_read [CHAIN_COUNT];

  function automatic logic next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  function automatic int fewest(input int counts [CHAIN_COUNT]);
    int least = counts[0];
    foreach (counts[chain])
      least = counts[chain] < least ? counts[chain] : least;
    return least;
  endfunction

  // one rising edge on the chains whose clock rose, a shift or, with scan_en low, a capture
  task automatic chain_edge(input bit axi_rose);
    logic previous [CHAIN_COUNT][LONGEST];
    previous = state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!CHAIN_ON_AXI[chain] || axi_rose) begin
        observed[chain] = 1'b0;
        for (int position = CHAIN_LENGTH[chain] - 1; position >= 0; position--) begin
          logic shifted;
          logic value;
          int index;
          shifted = (position == 0 ? scan_in[chain] : previous[chain][position - 1]) ^ LINK_INVERTED[chain][position];
          shift_only[chain][position] = (position == 0 ? scan_in[chain] : shift_only[chain][position - 1])
                                        ^ LINK_INVERTED[chain][position];
          if (scan_en) begin
            state[chain][position] = shifted;
            origin[chain][position] = position > 0 ? origin[chain][position - 1] : capture_done ? UNLOADED : LOADED;
          end else begin
            index = CAPTURE_INDEX[chain][position];
            case (CAPTURE_KIND[chain][position])
              1: value = inputs[index];
              2: value = previous[index / LONGEST][index % LONGEST];
              3: value = index != 0;
              default: value = 1'bx;
            endcase
            state[chain][position] = value ^ CAPTURE_INVERTED[chain][position];
            origin[chain][position] = CAPTURED;
            if (value !== 1'bx)
              foretold++;
          end
        end
      end
    end
    if (!scan_en)
      capture_done = 1'b1;
  endtask

  // every bit is read once, at the first falling clk edge after it reaches scan_out
  task automatic read_outputs(input int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int last;
      logic expected;
      last = CHAIN_LENGTH[chain] - 1;
      expected = state[chain][last] ^ OUT_INVERTED[chain];
      if (!observed[chain] && origin[chain][last] == CAPTURED && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
        captured_read[chain]++;
        if (scan_out[chain] !== (shift_only[chain][last] ^ OUT_INVERTED[chain]))
          not_shifted[chain]++;
      end
      if (!observed[chain] && expected !== 1'bx) begin
        case (origin[chain][last])
          LOADED: loaded_read[chain]++;
          CAPTURED: foretold_read++;
          default: unloaded_read[chain]++;
        endcase
        if (scan_out[chain] !== expected) begin
          errors++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
            $display("fail: chain %0d, cycle %0d: scan_out is %b, %b expected", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      observed[chain] = 1'b1;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_error[chain] = -1;
      loaded_read[chain] = 0;
      captured_read[chain] = 0;
      not_shifted[chain] = 0;
      unloaded_read[chain] = 0;
      observed[chain] = 1'b1;
      lfsr = 32'h2468_ace1 + 32'(chain) * 32'h0303_0303;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = next_bit();
      for (int position = 0; position < LONGEST; position++) begin
        state[chain][position] = 1'bx;
        shift_only[chain][position] = 1'bx;
        origin[chain][position] = LOADED;
      end
    end
    lfsr = 32'h1357_9bdf;
    for (int bit_index = 0; bit_index < 520; bit_index++) begin
      if (bit_index < 512)
        thru_in_data[bit_index] = next_bit();
      else
        thru_in_ctrl[bit_index - 512] = next_bit();
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      bit in_window;
      bit divided;
      bit axi_rose;
      int period;
      int high;

      in_window = cycle >= LOAD_CYCLES && cycle < LOAD_CYCLES + WINDOW_CYCLES;
      period = in_window ? capture_period_ps : SHIFT_PERIOD_PS;
      divided = in_window && period < SHIFT_PERIOD_PS;
      axi_rose = !divided || (cycle - LOAD_CYCLES) % 2 == 0;
      high = period / 2;

      // rising edges
      clk = 1'b1;
      axi_clk = axi_rose;
      chain_edge(axi_rose);

      // scan_en moves 1 ps after the edge, so that the next edge comes a whole period after the change
      if (cycle == FALL_CYCLE || cycle == CAPTURE_CYCLE) begin
        #1;
        scan_en = cycle == CAPTURE_CYCLE;
        #(high - 1);
      end else begin
        #(high);
      end

      // falling edges, where the outputs are read and the inputs change
      clk = 1'b0;
      if (!divided)
        axi_clk = 1'b0;
      read_outputs(cycle);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(period - high);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d bits read after the capture, %0d of them not what a shift gives", chain,
               captured_read[chain], not_shifted[chain]);
      if (not_shifted[chain] == 0)
        $display("fail: chain %0d reads after the capture exactly what a shift gives", chain);
    end

    // The capture is seen in every chain when some bit read after it differs from a pure shift. Only the foretold
    // bits are held to a value.
    if (errors == 0 && scan_en_rule.changes == 2 && foretold > 0 && foretold_read == foretold &&
        fewest(not_shifted) > 0 && fewest(loaded_read) >= COMPARED && fewest(unloaded_read) >= COMPARED) begin
      $display("PART scan_capture simulation PASS capture at %0d ps, scan_en changed twice, %0d foretold bits \
compared, every chain reads %0d or more bits unlike a shift; %0d bits shifted before and %0d after", capture_period_ps,
               foretold_read, fewest(not_shifted), loaded_read.sum(), unloaded_read.sum());
    end else begin
      $display("PART scan_capture simulation FAIL %0d bits wrong, scan_en changed %0d times, %0d of %0d foretold \
bits read, fewest bits unlike a shift in a chain %0d, fewest shifted before %0d and after %0d", errors,
               scan_en_rule.changes, foretold_read, foretold, fewest(not_shifted), fewest(loaded_read),
               fewest(unloaded_read));
      $error("scan capture failed");
    end
    $finish;
  end

endmodule

bind scan_capture_tb scan_en_shift_rule scan_en_rule (.clk(clk), .scan_en(scan_en));
