// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic deassert,
  output logic rst_early,
  output logic rst
);

  // Assert asynchronously, release two edges after deassert is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_early <= 1'b1;
      rst       <= 1'b1;
    end else begin
      rst_early <= ~deassert;
      rst       <= rst_early;
    end
  end

endmodule
