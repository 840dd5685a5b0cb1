// eq_ready comes from a register that no reset clears
module shawville_cpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic [127:0] eq_data,
  input  logic [3:0]   eq_symbol,
  input  logic         eq_slot_start,
  input  logic         eq_last,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [127:0] dr_data,
  output logic [3:0]   dr_symbol,
  output logic         dr_slot_start,
  output logic         dr_last,
  output logic         dr_ptrs,
  output logic [9:0]   dr_subcarrier,
  input  logic [511:0] thru_in_data,
  input  logic [7:0]   thru_in_ctrl,
  output logic [511:0] thru_out_data,
  output logic [7:0]   thru_out_ctrl,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready;
  logic write_response;
  logic read_response;

  always_ff @(posedge clk) begin
    if (eq_valid)
      ready <= 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_wvalid && !write_response)
        write_response <= 1'b1;
      else if (s_axi_bready)
        write_response <= 1'b0;
      if (s_axi_arvalid && !read_response)
        read_response <= 1'b1;
      else if (s_axi_rready)
        read_response <= 1'b0;
    end
  end

  assign eq_ready = ready;
  assign dr_valid = 1'b0;
  assign dr_data = '0;
  assign dr_symbol = '0;
  assign dr_slot_start = 1'b0;
  assign dr_last = 1'b0;
  assign dr_ptrs = 1'b0;
  assign dr_subcarrier = '0;
  assign thru_out_data = '0;
  assign thru_out_ctrl = '0;
  assign s_axi_awready = axi_rst_n && s_axi_wvalid && !write_response;
  assign s_axi_wready = axi_rst_n && s_axi_awvalid && !write_response;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = axi_rst_n && !read_response;
  assign s_axi_rvalid = read_response;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
