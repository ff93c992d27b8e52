// Two registered steps that carry a synchronized reset to every unit.
module tess_reset_fanout #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset
);

  logic reset_root;

  always_ff @(posedge clk) begin
    reset_root <= reset_in;
  end

  // Each copy is its own register, placed near the unit it drives. The keep
  // attribute on the process stops synthesis from merging the equal copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic reset_leaf;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_leaf <= reset_root;
    end

    assign reset[copy] = reset_leaf;
  end

endmodule
