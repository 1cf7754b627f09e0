// Release 1.3 ERROR response: gate-level patch of the release 1.2 post-ECO top
//
// Each statement is one spare cell of the named master, or, where the instance
// already exists in release 1.2, the pins of that cell that move to a new net.
// Existing nets keep their release 1.2 names. 1'b0 and 1'b1 are the chosen
// spare's own cluster ties. The ECO script takes the gates in the order given
// here. A gate that touches existing nets goes to the free spare nearest to
// their pins, and a gate on new nets alone to the one nearest to the gates
// already placed that it joins.
//
// Release 1.2 nets that the patch reads
//   _09616_  phase_active           _09615_  phase_write
//   _04843_  ~phase_select[0]       IDENTITY
//   _04844_  ~phase_select[1]       TILE_ENABLE
//   _04845_  ~phase_select[2]       STATUS
//   _04846_  ~phase_select[3]       GEOMETRY0
//   _04847_  ~phase_select[4]       GEOMETRY1
//   _08212_  hreset_n (u_hclk_reset.delay2 through a hold buffer and an inverter)
//   net8911  release 1.2 hreadyout, ahead of its port buffer output8911
//   _04263_  u_config_copy.holding[32] QN, the last flop of the fabric chain
//   clknet_leaf_2_hclk  ungated hclk leaf of the address-phase registers
//   net5712  fabric scan enable at the phase registers
//
// The flop's next state is first = error & ~response_second, and two
// identities keep every logic gate in one cluster: first and response_second are
// never high together, so hresp = error | response_second is
// XNOR(first, ~response_second), and hreadyout is
// ~(first | (~old & ~response_second)).

// Decode the captured word: eco_good is low for an unmapped word or a write
// to IDENTITY or STATUS
NAND2xp5_ASAP7_75t_R eco_select_read_only (.A(_04843_), .B(_04845_), .Y(eco_read_only));
NAND2xp5_ASAP7_75t_R eco_select_low (.A(_04844_), .B(_04846_), .Y(eco_select_1_3));
NOR2xp33_ASAP7_75t_R eco_select_none (.A(eco_read_only), .B(eco_select_1_3), .Y(eco_none_0_3));
AOI22xp5_ASAP7_75t_R eco_decode (.A1(eco_none_0_3), .A2(_04847_), .B1(_09615_), .B2(eco_read_only), .Y(eco_good));

// Qualify with an active phase and the logic out of reset
NAND2xp5_ASAP7_75t_R eco_live (.A(_09616_), .B(_08212_), .Y(eco_idle));
NOR2xp33_ASAP7_75t_R eco_error (.A(eco_idle), .B(eco_good), .Y(eco_error));

// Second-cycle register on the ungated leaf, last on the fabric chain
SDFHx1_ASAP7_75t_R eco_response (.CLK(clknet_leaf_2_hclk), .D(eco_next_second), .SE(net5712), .SI(eco_scan_in), .QN(eco_second_n));
OAI22xp5_ASAP7_75t_R eco_first_gate (.A1(eco_error), .A2(1'b0), .B1(eco_second_n), .B2(1'b0), .Y(eco_first_n));
INVx1_ASAP7_75t_R eco_first (.A(eco_first_n), .Y(eco_first));

// Delay the next state for hold at FF
INVx1_ASAP7_75t_R eco_first_delay_1 (.A(eco_first), .Y(eco_first_delay_n));
INVx1_ASAP7_75t_R eco_first_delay_2 (.A(eco_first_delay_n), .Y(eco_next_second));

// Drive hresp from the port buffer that the tie fed
XNOR2xp5_ASAP7_75t_R eco_hresp (.A(eco_first), .B(eco_second_n), .Y(eco_hresp));
BUFx2_ASAP7_75t_R _33281_ (.A(eco_hresp));

// Hold hreadyout low in the first ERROR cycle
INVx1_ASAP7_75t_R eco_busy (.A(net8911), .Y(eco_busy));
AOI22xp5_ASAP7_75t_R eco_ready (.A1(eco_first), .A2(1'b1), .B1(eco_busy), .B2(eco_second_n), .Y(eco_hreadyout));
HB1xp67_ASAP7_75t_R output8911 (.A(eco_hreadyout));

// Append the register to the fabric chain
// Every spare of c10 serves the response, so the link in runs through the next
// cluster's buffer and back: about 130 um each way round tile 0, which gives
// the link its hold margin at FF. The register drives scan_out[35].
BUFx2_ASAP7_75t_R eco_scan_delay (.A(_04263_), .Y(eco_scan_out_far));
BUFx2_ASAP7_75t_R eco_scan_return (.A(eco_scan_out_far), .Y(eco_scan_in));
HB1xp67_ASAP7_75t_R output8973 (.A(eco_second_n));
