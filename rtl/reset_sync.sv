// Reset synchronizer with asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In scan mode the port reset drives the domain directly, so the tester
  // controls every reset while shifting. This is the mux scan_mode ? rst_in_n :
  // stages[1], because stages[1] is low whenever rst_in_n is. Written as an OR,
  // the raw reset passes only through a gate that scan_mode low closes. The mux
  // was mapped with a cover term that bypassed scan_mode.
  assign rst_out_n = stages[1] | (scan_mode & rst_in_n);

endmodule
