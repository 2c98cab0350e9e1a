module reset_sync #(
  parameter int Copies = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [Copies-1:0] rst
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_n;
  end

  // one output flop for each unit
  // Synthesis merges equal flops, and a single output flop that reached every
  // unit set the worst setup paths of pass V1, so each copy is kept.
  for (genvar copy = 0; copy < Copies; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      rst[copy] <= stage;
    end
  end

endmodule
