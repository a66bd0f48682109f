// Register file macro model

// Clock edges of every instance, read by the testbench
// Icarus, which runs the own reset and scan checks, has no queue methods on
// package variables, so the counting is left out there.
`ifndef __ICARUS__
package fakeregfile_128x64_edges;
  string path [$];
  int unsigned write_edges [$];
  int unsigned read_edges [$];
endpackage
`endif

module fakeregfile_128x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read and hold
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Count clock edges
  // An edge before the instance has registered, which a random start can give at time zero, is not counted.
`ifndef __ICARUS__
  int edge_index = -1;

  initial begin
    edge_index = fakeregfile_128x64_edges::path.size();
    fakeregfile_128x64_edges::path.push_back($sformatf("%m"));
    fakeregfile_128x64_edges::write_edges.push_back(0);
    fakeregfile_128x64_edges::read_edges.push_back(0);
  end

  always @(posedge wclk)
    if (edge_index >= 0)
      fakeregfile_128x64_edges::write_edges[edge_index]++;

  always @(posedge rclk)
    if (edge_index >= 0)
      fakeregfile_128x64_edges::read_edges[edge_index]++;
`endif

endmodule
