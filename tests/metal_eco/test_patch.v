// Development patch of the metal-only ECO

// Inverter pair ahead of the hresp port buffer, fed from its tie
INVx1_ASAP7_75t_R test_hresp_first (.A(net9262), .Y(test_hresp_inverted));
INVx1_ASAP7_75t_R test_hresp_second (.A(test_hresp_inverted), .Y(test_hresp));
BUFx2_ASAP7_75t_R _33281_ (.A(test_hresp));

// Tap on two existing nets
NAND2xp5_ASAP7_75t_R test_tap (.A(_04843_), .B(_04845_), .Y(test_tap_n));

// Delay buffer ahead of a hold buffer of the phase register, a timed path
BUFx2_ASAP7_75t_R test_delay (.A(_04843_), .Y(test_delay_out));
HB3xp67_ASAP7_75t_R hold14229 (.A(test_delay_out));
