module gss_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_in,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);
endmodule
