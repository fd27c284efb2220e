// PLAIN FLOP WITH SYNCHRONOUS CLEAR
(* techmap_celltype = "$_SDFF_PP0_ $_SDFF_PP1_ $_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_NP0_ $_SDFF_NP1_ $_SDFF_NN0_ $_SDFF_NN1_" *)
module sync_clear_flop (input C, input R, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] CLOCK = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] RESET = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] VALUE = _TECHMAP_CELLTYPE_[15:8];

  wire clear;

  \$__SYNC_ACTIVE #(.POLARITY(RESET)) \$reset (.A(R), .Y(clear));
  \$__SYNC_CLEAR #(.CLOCK(CLOCK), .VALUE(VALUE)) _TECHMAP_REPLACE_ (.C(C), .CLEAR(clear), .D(D), .Q(Q));
endmodule

// ENABLE FLOP, CLEAR OVER ENABLE
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFE_NP0P_ $_SDFFE_NP0N_ $_SDFFE_NP1P_ $_SDFFE_NP1N_ $_SDFFE_NN0P_ $_SDFFE_NN0N_ $_SDFFE_NN1P_ $_SDFFE_NN1N_" *)
module sync_clear_enable_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] CLOCK  = _TECHMAP_CELLTYPE_[39:32];
  localparam [7:0] RESET  = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] VALUE  = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE = _TECHMAP_CELLTYPE_[15:8];

  wire clear;
  wire load;
  wire next;

  \$__SYNC_ACTIVE #(.POLARITY(RESET)) \$reset (.A(R), .Y(clear));
  \$__SYNC_ACTIVE #(.POLARITY(ENABLE)) \$enable (.A(E), .Y(load));
  \$_MUX_ \$hold (.A(Q), .B(D), .S(load), .Y(next));
  \$__SYNC_CLEAR #(.CLOCK(CLOCK), .VALUE(VALUE)) _TECHMAP_REPLACE_ (.C(C), .CLEAR(clear), .D(next), .Q(Q));
endmodule

// ENABLE FLOP, CLEAR ONLY WHEN ENABLED
(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_ $_SDFFCE_NP0P_ $_SDFFCE_NP0N_ $_SDFFCE_NP1P_ $_SDFFCE_NP1N_ $_SDFFCE_NN0P_ $_SDFFCE_NN0N_ $_SDFFCE_NN1P_ $_SDFFCE_NN1N_" *)
module sync_clear_gated_flop (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam [7:0] CLOCK  = _TECHMAP_CELLTYPE_[39:32];
  localparam [7:0] RESET  = _TECHMAP_CELLTYPE_[31:24];
  localparam [7:0] VALUE  = _TECHMAP_CELLTYPE_[23:16];
  localparam [7:0] ENABLE = _TECHMAP_CELLTYPE_[15:8];

  wire reset;
  wire load;
  wire clear;
  wire next;

  // The clear is taken as reset and enable together, so that the gate still comes last on D.
  \$__SYNC_ACTIVE #(.POLARITY(RESET)) \$reset (.A(R), .Y(reset));
  \$__SYNC_ACTIVE #(.POLARITY(ENABLE)) \$enable (.A(E), .Y(load));
  \$_AND_ \$clear (.A(reset), .B(load), .Y(clear));
  \$_MUX_ \$hold (.A(Q), .B(D), .S(load), .Y(next));
  \$__SYNC_CLEAR #(.CLOCK(CLOCK), .VALUE(VALUE)) _TECHMAP_REPLACE_ (.C(C), .CLEAR(clear), .D(next), .Q(Q));
endmodule

// ACTIVE-HIGH CONTROL
module \$__SYNC_ACTIVE (input A, output Y);
  parameter [7:0] POLARITY = "P";

  generate
    if (POLARITY == "P") begin
      assign Y = A;
    end else begin
      \$_NOT_ \$invert (.A(A), .Y(Y));
    end
  endgenerate
endmodule

// FINAL GATE AND FLOP
// The gate is a library cell, so ABC takes its input as an output of the data logic and leaves it in place.
module \$__SYNC_CLEAR (input C, input CLEAR, input D, output Q);
  parameter [7:0] CLOCK = "P";
  parameter [7:0] VALUE = "0";

  wire keep;
  wire cleared;

  generate
    if (VALUE == "0") begin
      \$_NOT_ \$keep (.A(CLEAR), .Y(keep));
      `SYNC_AND \$gate (.A(D), .B(keep), .Y(cleared));
    end else begin
      `SYNC_OR \$gate (.A(D), .B(CLEAR), .Y(cleared));
    end
    if (CLOCK == "P") begin
      \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(cleared), .Q(Q));
    end else begin
      \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(cleared), .Q(Q));
    end
  endgenerate
endmodule
