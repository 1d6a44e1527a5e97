// Carry network of every adder as a Kogge-Stone prefix tree of kit cells
//
// Synthesis maps the adders' carry lookahead unit ($lcu) here instead of to generic gates. The
// logic mapper restructures generic gates freely: where its own delay figure for a path was
// under the longest path of the whole design, it rebuilt the prefix tree of the canceller's
// 17-bit tap update as a carry chain of fifteen gates, 0.4 ns short after the clock tree.
// Cells that are already mapped are left as they are, so the tree keeps its log2(width)
// levels. Each level's generate is g | p & g' (sg13g2_a21o_1) and its propagate p & p'
// (sg13g2_and2_1); sizing is left to the flow's repair. The carry in stays generic logic, since
// it is a constant in almost every adder and the mapper folds it.
(* techmap_celltype = "$lcu" *)
module _70_lcu_kogge_stone_cells (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = $clog2(WIDTH);

  // Level i of the tree in bits i*WIDTH to i*WIDTH+WIDTH-1
  wire [(LEVELS+1)*WIDTH-1:0] g;
  wire [(LEVELS+1)*WIDTH-1:0] p;

  assign p[WIDTH-1:0] = P;
  assign g[WIDTH-1:0] = {G[WIDTH-1:1], G[0] | (P[0] & CI)};

  genvar i, j;
  generate
    for (i = 0; i < LEVELS; i = i + 1) begin : level
      for (j = 0; j < WIDTH; j = j + 1) begin : bit
        if (j >= 2**i) begin : merge
          sg13g2_a21o_1 gen (.A1(p[i*WIDTH+j]), .A2(g[i*WIDTH+j-2**i]), .B1(g[i*WIDTH+j]),
                             .X(g[(i+1)*WIDTH+j]));
          sg13g2_and2_1 prop (.A(p[i*WIDTH+j]), .B(p[i*WIDTH+j-2**i]), .X(p[(i+1)*WIDTH+j]));
        end else begin : pass
          assign g[(i+1)*WIDTH+j] = g[i*WIDTH+j];
          assign p[(i+1)*WIDTH+j] = p[i*WIDTH+j];
        end
      end
    end
  endgenerate

  assign CO = g[LEVELS*WIDTH +: WIDTH];
endmodule
