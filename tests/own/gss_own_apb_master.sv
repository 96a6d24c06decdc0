// APB master of the own testbenches, driving and sampling on the falling edge
`timescale 1ns/1ps

module gss_own_apb_master #(
  parameter int WAIT_LIMIT = 64
) (
  input  logic        apb_clk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // Outputs change only at rising edges, so a value taken at the falling
  // edge is the one that the next rising edge sees.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output bit answered);
    answered = 1'b0;
    rdata    = 'x;
    error    = 1'bx;

    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : '0;

    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      if (waited > 0)
        @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        rdata    = apb_prdata;
        error    = apb_pslverr;
        answered = 1'b1;
        break;
      end
    end

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

endmodule
