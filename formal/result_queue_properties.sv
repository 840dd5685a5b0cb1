module result_queue_properties (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic pop,
  input logic empty
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (reset_seen) begin
      never_written: assert (!push);
      never_read: assert (!pop);
      always_empty: assert (empty);
    end

endmodule

bind sync_fifo result_queue_properties u_properties (.*);
