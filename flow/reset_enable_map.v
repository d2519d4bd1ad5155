// Synchronous reset into the enable

// Registers marked reset_gate take their reset through a gate of their own, placed after any hold mux and
// kept out of logic mapping, because the mapper can fold a reset into the register's feedback in a form that
// stays unknown in four-state simulation. synth.tcl maps the gate to a cell after logic mapping.
`ifdef KEPT_RESET

(* techmap_celltype = "$_SDFF_[NP][NP][01]_" *)
module kept_reset (input C, R, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset = _TECHMAP_CELLTYPE_[23:16] == "P" ? R : ~R;
  wire gated;

  generate
    if (_TECHMAP_CELLTYPE_[15:8] == "1") begin : g_set
      \$__reset_gate_1 _TECHMAP_GATE_ (.A(D), .B(reset), .Y(gated));
    end else begin : g_clear
      \$__reset_gate_0 _TECHMAP_GATE_ (.A(D), .B(~reset), .Y(gated));
    end
    if (_TECHMAP_CELLTYPE_[31:24] == "P") begin : g_rising
      \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
    end else begin : g_falling
      \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
    end
  endgenerate
endmodule

(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module kept_reset_over_enable (input C, R, E, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset  = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : ~R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : ~E;
  wire held   = enable ? D : Q;
  wire gated;

  generate
    if (_TECHMAP_CELLTYPE_[23:16] == "1") begin : g_set
      \$__reset_gate_1 _TECHMAP_GATE_ (.A(held), .B(reset), .Y(gated));
    end else begin : g_clear
      \$__reset_gate_0 _TECHMAP_GATE_ (.A(held), .B(~reset), .Y(gated));
    end
    if (_TECHMAP_CELLTYPE_[39:32] == "P") begin : g_rising
      \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
    end else begin : g_falling
      \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
    end
  endgenerate
endmodule

`else

(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module reset_over_enable (input C, R, E, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset  = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : ~R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : ~E;
  wire value  = _TECHMAP_CELLTYPE_[23:16] == "1";

  // Open the gate for the reset too, so that a gated register is reset while its enable is low
  generate
    if (_TECHMAP_CELLTYPE_[39:32] == "P") begin : g_rising
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? value : D), .Q(Q));
    end else begin : g_falling
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? value : D), .Q(Q));
    end
  endgenerate
endmodule

(* techmap_celltype = "$_SDFFCE_[NP][NP][01][NP]_" *)
module enable_over_reset (input C, R, E, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset  = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : ~R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : ~E;
  wire value  = _TECHMAP_CELLTYPE_[23:16] == "1";

  generate
    if (_TECHMAP_CELLTYPE_[39:32] == "P") begin : g_rising
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(reset ? value : D), .Q(Q));
    end else begin : g_falling
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(reset ? value : D), .Q(Q));
    end
  endgenerate
endmodule

`endif
