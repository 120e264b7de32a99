// ============================================================================
// dmp_top_deskew_probe.sv  Deskew RAM write port probe
// ============================================================================

`timescale 1ns/1fs

package deskew_ports;
  bit   [7:0]  probed = 8'h00;
  logic [7:0]  ram_write;
  logic [63:0] ram_data [8];
endpackage

// Bound into the 128 x 64 macro, which the RTL and the flattened netlist of
// the mutant check both keep, so the lane is read from the instance path
module deskew_port_probe (
  input logic        wen_in,
  input logic [63:0] wdata_in
);

  int lane = -1;

  initial begin
    string path;

    path = $sformatf("%m");
    for (int k = 0; k + 7 < path.len(); k++)
      if (path.substr(k, k + 6) == "u_lane_" && path[k + 7] >= "0" && path[k + 7] <= "7")
        lane = path[k + 7] - "0";
    if (lane >= 0)
      deskew_ports::probed[lane] = 1'b1;
  end

  always @(wen_in or wdata_in or lane) begin
    if (lane >= 0) begin
      deskew_ports::ram_write[lane] = wen_in;
      deskew_ports::ram_data[lane] = wdata_in;
    end
  end

endmodule

bind fakeregfile_128x64 deskew_port_probe u_port_probe (
  .wen_in   (wen_in),
  .wdata_in (wdata_in)
);
