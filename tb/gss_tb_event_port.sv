// Valid/ready rules of the event port, checked at every clk edge
`timescale 1ns/1ps
module gss_tb_event_port (
  input logic        clk,
  input logic        enable,
  input logic        rst_n,
  input logic        evt_valid,
  input logic [95:0] evt_data,
  input logic        evt_ready
);

  int unsigned held_cycles = 0;
  int unsigned hold_errors = 0;
  int unsigned reset_errors = 0;
  int unsigned unknown_errors = 0;
  int unsigned transfers = 0;

  logic        offer_open = 1'b0;
  logic [95:0] offer_data = '0;

  always @(posedge clk) begin
    if (!enable) begin
      offer_open = 1'b0;
    end else if (rst_n !== 1'b1) begin
      if (evt_valid !== 1'b0) begin
        reset_errors++;
        if (reset_errors <= 5)
          $display("%t ERROR event port: evt_valid is %b while rst_n is low", $realtime, evt_valid);
      end
      offer_open = 1'b0;
    end else begin
      if ($isunknown(evt_valid) || (evt_valid === 1'b1 && $isunknown(evt_data))) begin
        unknown_errors++;
        if (unknown_errors <= 5)
          $display("%t ERROR event port: unknown bits on evt_valid or evt_data", $realtime);
      end

      // an offered record stays until it is taken
      if (offer_open) begin
        held_cycles++;
        if (evt_valid !== 1'b1 || evt_data !== offer_data) begin
          hold_errors++;
          if (hold_errors <= 5)
            $display("%t ERROR event port: offer withdrawn or changed before transfer (%b %h, was %h)",
                     $realtime, evt_valid, evt_data, offer_data);
        end
      end

      if (evt_valid === 1'b1 && evt_ready === 1'b1)
        transfers++;
      offer_open = (evt_valid === 1'b1) && (evt_ready !== 1'b1);
      offer_data = evt_data;
    end
  end

endmodule
