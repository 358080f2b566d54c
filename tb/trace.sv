// Port trace for the model replay

// Pick the design by its bank count: falakro_agg has 8 banks, falakro_agg_2k 16
`ifndef FALAKRO_BANKS
  `define FALAKRO_BANKS 8
`endif
`define FALAKRO_DESIGN_8 falakro_agg
`define FALAKRO_DESIGN_16 falakro_agg_2k
`define FALAKRO_DESIGN(banks) `FALAKRO_DESIGN_``banks

module falakro_agg_trace (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,

  input logic         row_valid,
  input logic         row_ready,
  input logic [647:0] row_data,

  input logic         drain_tvalid,
  input logic         drain_tready,
  input logic [95:0]  drain_tdata,
  input logic         drain_tlast,

  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  string path;
  int file = 0;
  longint cycle = 0;

  // Open the trace only when asked, so that other runs write nothing
  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cannot open trace file %s", path);
      $fdisplay(file, "%s trace 1", `FALAKRO_BANKS == 16 ? "falakro_agg_2k" : "falakro_agg");
    end
  end

  // Record the transfers of each core_clk edge with the edge's number
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (file != 0) begin
      if (row_valid === 1'b1 && row_ready === 1'b1)
        $fdisplay(file, "%0d row %h", cycle, row_data);
      if (drain_tvalid === 1'b1 && drain_tready === 1'b1)
        $fdisplay(file, "%0d drain %h %b", cycle, drain_tdata, drain_tlast);
    end
  end

  // Record the setup phase and the end of every APB access
  always @(posedge apb_clk) begin
    if (file != 0 && apb_psel === 1'b1) begin
      if (apb_penable !== 1'b1)
        $fdisplay(file, "%0d apb_begin %b %h %h", cycle, apb_pwrite, apb_paddr, apb_pwdata);
      else if (apb_pready === 1'b1)
        $fdisplay(file, "%0d apb_end %b %h %h %h %b", cycle, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
                  apb_pslverr);
    end
  end

  // Record each reset edge as it happens
  always @(core_rst_n) begin
    if (file != 0)
      $fdisplay(file, "%0d core_reset %b", cycle, core_rst_n);
  end

  always @(apb_rst_n) begin
    if (file != 0)
      $fdisplay(file, "%0d apb_reset %b", cycle, apb_rst_n);
  end

  // Mark a complete trace
  final begin
    if (file != 0) begin
      $fdisplay(file, "%0d end", cycle);
      $fclose(file);
    end
  end

endmodule

bind `FALAKRO_DESIGN(`FALAKRO_BANKS) falakro_agg_trace u_trace (.*);
