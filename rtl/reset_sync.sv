// Reset synchroniser
//
// The first stage is shared. The second stage has one copy for each unit that the reset
// reaches, so that each copy can be placed beside its unit and no single flop drives every
// synchronously reset register across the die. All copies sample the same first stage, so
// every unit leaves reset on the same edge.

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst
);

  logic stage1_n;
  (* keep *) logic [COPIES-1:0] stage2_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2_n[c] <= 1'b0;
      end else begin
        stage2_n[c] <= stage1_n;
      end
    end

    // Take the raw pin in scan mode so that test controls the reset
    assign rst[c] = scan_mode ? !rst_n_in : !stage2_n[c];
  end

endmodule
