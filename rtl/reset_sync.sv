module reset_sync #(
  parameter int Copies = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [Copies-1:0] rst,
  output logic              rst_early
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_n;
  end

  if (Copies == 1) begin : g_single
    always_ff @(posedge clk) begin
      rst[0] <= stage;
    end

    assign rst_early = rst[0];
  end else begin : g_copies
    // A synchroniser's first stage may feed its second stage alone: copies of
    // the second stage could each resolve a metastable first stage
    // differently and release their units a cycle apart. So the second stage
    // is one flop, and the copies for the units form a third level.
    logic settled;

    always_ff @(posedge clk) begin
      settled <= stage;
    end

    // the second stage rises and falls one clk edge before the copies
    assign rst_early = settled;

    // one output flop for each unit
    // Synthesis merges equal flops, and a single output flop that reached
    // every unit set the worst setup paths of pass V1, so each copy is kept.
    for (genvar copy = 0; copy < Copies; copy++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        rst[copy] <= settled;
      end
    end
  end

endmodule
