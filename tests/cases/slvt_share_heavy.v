// ============================================================================
// slvt_share_heavy.v : small netlist with too many SLVT cells
// ============================================================================

// Three of the eight cells are SLVT (37.5%). The filler is not counted.
module slvt_share_heavy (clock, scan_enable, scan_input, data, result);
 input clock;
 input scan_enable;
 input scan_input;
 input [1:0] data;
 output result;
 wire both;
 wire either;
 wire stored;
 wire buffered;
 wire inverted;
 wire tied;

 AND2x2_ASAP7_75t_SL u_and (.A(data[0]),
    .B(data[1]),
    .Y(both));
 OR2x2_ASAP7_75t_L u_or (.A(data[0]),
    .B(data[1]),
    .Y(either));
 SDFHx1_ASAP7_75t_L u_flop (.CLK(clock),
    .D(both),
    .SE(scan_enable),
    .SI(scan_input),
    .QN(stored));
 BUFx2_ASAP7_75t_SL u_buffer (.A(stored),
    .Y(buffered));
 INVx1_ASAP7_75t_L u_inverter (.A(buffered),
    .Y(inverted));
 XOR2xp5_ASAP7_75t_SL u_xor (.A(inverted),
    .B(either),
    .Y(result));
 TIEHIx1_ASAP7_75t_L u_tie (.H(tied));
 BUFx2_ASAP7_75t_R u_spare (.A(tied),
    .Y());
 FILLER_ASAP7_75t_L u_filler ();
endmodule
