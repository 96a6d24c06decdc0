// Port record of icicle_gss for the lockstep check
`timescale 1ns/1ps

`ifndef SYNTHESIS

// Every output port is sampled at each falling edge of clk and of apb_clk,
// so that both the core and the APB side are seen on every one of their
// cycles. A line is written when the sample of that clock differs from its
// previous one. A fully known value is written in hex, any other in binary,
// so that x and z bits are kept exactly.
module gss_port_monitor (
  input logic         clk,
  input logic         apb_clk,
  input logic         rst_n,
  input logic         apb_rst_n,
  input logic         mrg_valid,
  input logic [79:0]  mrg_data,
  input logic [31:0]  mrg_pos,
  input logic         evt_valid,
  input logic [95:0]  evt_data,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [7:0]   scan_out
);

  int      file = 0;
  string   path;
  bit      core_started = 1'b0;
  bit      apb_started = 1'b0;
  longint  core_cycle = 0;
  longint  apb_cycle = 0;
  longint  written = 0;
  string   core_previous;
  string   apb_previous;

  initial begin
    if (!$value$plusargs("port_log=%s", path))
      $fatal(1, "gss_port_monitor: no +port_log=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "gss_port_monitor: cannot write %s", path);
    $fdisplay(file, "ports mrg_valid mrg_data mrg_pos evt_valid evt_data apb_prdata apb_pready apb_pslverr scan_out");
  end

  function automatic string exact(input logic [95:0] value, input int width);
    logic [95:0] bits;
    bits = value & ((96'd1 << width) - 96'd1);
    if ($isunknown(value))
      return $sformatf("b%0s", bits_text(value, width));
    return $sformatf("h%0h", bits);
  endfunction

  function automatic string bits_text(input logic [95:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic string sample();
    return {"rst_n=", $sformatf("%b", rst_n), " apb_rst_n=", $sformatf("%b", apb_rst_n),
            " mrg_valid=", $sformatf("%b", mrg_valid), " mrg_data=", exact(96'(mrg_data), 80),
            " mrg_pos=", exact(96'(mrg_pos), 32), " evt_valid=", $sformatf("%b", evt_valid),
            " evt_data=", exact(evt_data, 96), " apb_prdata=", exact(96'(apb_prdata), 32),
            " apb_pready=", $sformatf("%b", apb_pready), " apb_pslverr=", $sformatf("%b", apb_pslverr),
            " scan_out=", exact(96'(scan_out), 8)};
  endfunction

  // The record of each clock starts at its first falling edge with the reset low
  always @(negedge clk) begin
    string values;
    if (core_started)
      core_cycle++;
    else if (rst_n === 1'b0)
      core_started = 1'b1;

    if (core_started) begin
      values = sample();
      if (core_cycle == 0 || values != core_previous) begin
        $fdisplay(file, "core %0d %0.3f %s", core_cycle, $realtime, values);
        written++;
      end
      core_previous = values;
    end
  end

  always @(negedge apb_clk) begin
    string values;
    if (apb_started)
      apb_cycle++;
    else if (apb_rst_n === 1'b0)
      apb_started = 1'b1;

    if (apb_started) begin
      values = sample();
      if (apb_cycle == 0 || values != apb_previous) begin
        $fdisplay(file, "apb %0d %0.3f %s", apb_cycle, $realtime, values);
        written++;
      end
      apb_previous = values;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end core %0d apb %0d lines %0d", core_cycle, apb_cycle, written);
      $fclose(file);
    end
  end

endmodule

bind icicle_gss gss_port_monitor u_port_monitor (
  .clk         (clk),
  .apb_clk     (apb_clk),
  .rst_n       (rst_n),
  .apb_rst_n   (apb_rst_n),
  .mrg_valid   (mrg_valid),
  .mrg_data    (mrg_data),
  .mrg_pos     (mrg_pos),
  .evt_valid   (evt_valid),
  .evt_data    (evt_data),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .scan_out    (scan_out)
);

`endif
