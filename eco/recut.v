// ---------------------------------------------------------------------------
// recut.v : release 1.2 recut interrupt on the AHB spare cluster
// ---------------------------------------------------------------------------

// Every instance whose connections change, with all of its pins after the
// change. Ports are nets of the release 1.1 netlist, and recut_* wires are
// new. Every spare input is used, so the tie cells of these spares are left
// without a load. The register attribute names the RTL register that a
// spare flop takes on, for the equivalence check's copy of the netlist.

module recut_patch (
  // Address phase decode
  input  net13390,                // write_done
  input  _15083_,                 // word 6, first half
  input  _15060_,                 // word 6, second half
  input  _43719_,                 // not (write_done and word 7)
  input  _15077_,                 // not word 0
  input  _15089_,                 // not word 7
  input  net15422,                // ahb_hwdata[1]
  input  net14852,                // fabric reset

  // Command end and code
  input  _10995_,                 // not drain_q
  input  _10994_,                 // not ack_seen
  input  _00793_,                 // not code_q[0]
  input  _00795_,                 // not code_q[2]
  input  _00796_,                 // not code_q[3]

  // Read data and interrupt paths
  input  net27148,                // not read data bit 1, first half of the word mux
  input  _15113_,                 // not read data bit 1, second half
  input  _15108_,                 // not read data bit 0, word mux
  input  _44035_,                 // upd_irq next state of release 1.1
  input  _10992_,
  input  net20716,
  input  _24648_,
  output net21189,
  output net25274,
  output _11194_,
  output _00711_,

  // Scan
  input  _00654_,                 // chain 22, position 271
  input  net14240,                // scan_en leaf
  input  net14243,

  // Clocks and ties
  input  clknet_leaf_4_clk_fabric,
  input  clknet_leaf_19_clk_fabric,
  input  clknet_leaf_20_clk_fabric
);

  wire recut_attention_qn;
  wire recut_attention_enable_qn;
  wire recut_attention_d;
  wire recut_attention_enable_d;

  // IRQ.attention
  wire recut_clear_word_n;
  wire recut_clear_word;
  wire recut_hold;
  wire recut_code_n;
  wire recut_set;
  wire recut_next_n;

  NAND3x1_ASAP7_75t_R spare_ahb_nand3_0 (.A(net13390), .B(_15083_), .C(_15060_), .Y(recut_clear_word_n));
  INVx1_ASAP7_75t_R   spare_ahb_inv1_0  (.A(recut_clear_word_n), .Y(recut_clear_word));
  AOI21x1_ASAP7_75t_R spare_ahb_aoi21_0 (.A1(net15422), .A2(recut_clear_word), .B(recut_attention_qn), .Y(recut_hold));
  NAND3x1_ASAP7_75t_R spare_ahb_nand3_1 (.A(_00795_), .B(_00796_), .C(_10994_), .Y(recut_code_n));
  NOR3x1_ASAP7_75t_R  spare_ahb_nor3_0  (.A(recut_code_n), .B(_10995_), .C(_00793_), .Y(recut_set));
  NOR2x1_ASAP7_75t_R  spare_ahb_nor2_0  (.A(recut_set), .B(recut_hold), .Y(recut_next_n));
  NOR2x1_ASAP7_75t_R  spare_ahb_nor2_1  (.A(recut_next_n), .B(net14852), .Y(recut_attention_d));

  (* register = "u_ahb.irq_attention_q$_DFF_P_" *)
  SDFHx1_ASAP7_75t_R  spare_ahb_flop_0  (.CLK(clknet_leaf_20_clk_fabric), .D(recut_attention_d),
                                         .SE(net14240), .SI(_00654_), .QN(recut_attention_qn));

  // IRQ_ENABLE.attention
  wire recut_enable_q;
  wire recut_enable_write;
  wire recut_enable_next_n;

  INVx1_ASAP7_75t_R   spare_ahb_inv1_1  (.A(recut_attention_enable_qn), .Y(recut_enable_q));
  INVx1_ASAP7_75t_R   spare_ahb_inv1_3  (.A(_43719_), .Y(recut_enable_write));
  AOI22x1_ASAP7_75t_R spare_ahb_aoi22_0 (.A1(recut_enable_write), .A2(net15422), .B1(_43719_), .B2(recut_enable_q),
                                         .Y(recut_enable_next_n));
  NOR2x1_ASAP7_75t_R  spare_ahb_nor2_2  (.A(recut_enable_next_n), .B(net14852), .Y(recut_attention_enable_d));

  (* register = "u_ahb.irq_attention_enable_q$_DFF_P_" *)
  SDFHx1_ASAP7_75t_R  spare_ahb_flop_1  (.CLK(clknet_leaf_19_clk_fabric), .D(recut_attention_enable_d),
                                         .SE(net14240), .SI(recut_attention_qn), .QN(recut_attention_enable_qn));

  // upd_irq
  // The AO22 stands in for an OR2, with one input pair on the same net.
  wire recut_upd_irq_d;

  AO22x1_ASAP7_75t_R  spare_ahb_mux_0   (.A1(recut_attention_d), .A2(recut_attention_enable_d),
                                         .B1(_44035_), .B2(_44035_), .Y(recut_upd_irq_d));
  SDFHx1_ASAP7_75t_R  \u_ahb.upd_irq$_DFF_P_  (.CLK(clknet_leaf_4_clk_fabric), .D(recut_upd_irq_d),
                                         .SE(net20716), .SI(_10992_), .QN(_11194_));

  // Read data bit 1: ID revision and the two new IRQ bits
  // The new terms enter the first gate of the word mux, beside the
  // cluster. The mux output already runs 300 um to the port through a chain
  // of inverters on M6 and M7, which a spare could not drive within the
  // slew limit on M2 to M5.
  wire recut_word6_n;
  wire recut_read_attention;
  wire recut_read_enable;
  wire recut_data1_or_id;
  wire recut_data1_n;

  NAND2x1_ASAP7_75t_R spare_ahb_nand2_0 (.A(_15083_), .B(_15060_), .Y(recut_word6_n));
  NOR2x1_ASAP7_75t_R  spare_ahb_nor2_3  (.A(recut_word6_n), .B(recut_attention_qn), .Y(recut_read_attention));
  NOR2x1_ASAP7_75t_R  spare_ahb_nor2_4  (.A(_15089_), .B(recut_attention_enable_qn), .Y(recut_read_enable));
  NAND2x1_ASAP7_75t_R spare_ahb_nand2_1 (.A(net27148), .B(_15077_), .Y(recut_data1_or_id));
  NOR3x1_ASAP7_75t_R  spare_ahb_nor3_1  (.A(recut_data1_or_id), .B(recut_read_attention), .C(recut_read_enable),
                                         .Y(recut_data1_n));
  AND2x2_ASAP7_75t_SL remap27708        (.A(recut_data1_n), .B(_15113_), .Y(net21189));

  // Read data bit 0: ID revision
  wire recut_data0;
  wire recut_data0_n;

  INVx1_ASAP7_75t_R   spare_ahb_inv1_2  (.A(_15108_), .Y(recut_data0));
  NAND2x1_ASAP7_75t_R spare_ahb_nand2_2 (.A(recut_data0), .B(_15077_), .Y(recut_data0_n));
  INVx4_ASAP7_75t_R   rebuffer25274     (.A(recut_data0_n), .Y(net25274));

  // Chain 22 takes both flops between positions 271 and 272
  SDFHx2_ASAP7_75t_R  \u_ahb.rdata_q[132]$_DFFE_PP_  (.CLK(clknet_leaf_19_clk_fabric), .D(_24648_),
                                         .SE(net14243), .SI(recut_attention_enable_qn), .QN(_00711_));

endmodule
