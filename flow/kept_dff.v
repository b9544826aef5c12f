// Opaque stand-in for a rising-edge flop during generic synthesis (flow/synth.tcl):
// the constant-register and width-reduction passes leave a black box alone.
(* blackbox *)
module kept_dff (input C, input D, output Q);
endmodule
