module sram_gate_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  input  logic         solver_step
);

  logic         read_valid;
  logic [255:0] read_data;

  sram_bank u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_data (read_data)
  );

  // what the macro sees at its pins
  logic sram_clock;
  logic sram_enable;

  assign sram_clock = u_bank.u_sram.clk;
  assign sram_enable = u_bank.u_sram.ce_in;

  // Each solver step is one point in time, and clk may rise, fall or stay in any step. The script turns the
  // registers on solver_step into registers on the solver's own step, so they hold the values of the step before.
  logic started = 1'b0;
  logic clock_before;
  logic sram_clock_before;
  logic sram_enable_before;

  always_ff @(posedge solver_step) begin
    started <= 1'b1;
    clock_before <= clk;
    sram_clock_before <= sram_clock;
    sram_enable_before <= sram_enable;
  end

  logic clock_rises;
  logic sram_clock_rises;

  assign clock_rises = clk & ~clock_before;
  assign sram_clock_rises = sram_clock & ~sram_clock_before;

  always_comb begin
    if (started) begin
      sram_clock_follows_access: assert (sram_clock_rises == (clock_rises & sram_enable_before));
      sram_clock_within_clock_high: assert (!sram_clock || clk);
      sram_clock_pulse_whole: assert (!(sram_clock_before && clock_before && clk) || sram_clock);
    end
  end

endmodule
