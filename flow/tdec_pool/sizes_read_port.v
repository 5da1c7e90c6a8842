// ---------------------------------------------------------------------------
// sizes_read_port.v : DESC_DROPPED read port mapped by hand
// ---------------------------------------------------------------------------

module sizes_read_port;

  // Select: access in decode, a read, address 0x028
  sg13g2_nor4_1  low_zero  (.A(\u_control_registers.address_q[0] ), .B(\u_control_registers.address_q[1] ),
                            .C(\u_control_registers.address_q[2] ), .D(\u_control_registers.address_q[4] ),
                            .Y(\select:low_zero ));
  sg13g2_nor4_1  mid_zero  (.A(\u_control_registers.address_q[6] ), .B(\u_control_registers.address_q[7] ),
                            .C(\u_control_registers.address_q[8] ), .D(\u_control_registers.address_q[9] ),
                            .Y(\select:mid_zero ));
  sg13g2_nor2_1  high_zero (.A(\u_control_registers.address_q[10] ), .B(\u_control_registers.address_q[11] ),
                            .Y(\select:high_zero ));
  sg13g2_and2_1  ones      (.A(\u_control_registers.address_q[3] ), .B(\u_control_registers.address_q[5] ),
                            .X(\select:ones ));
  sg13g2_and4_1  address   (.A(\select:low_zero ), .B(\select:mid_zero ), .C(\select:high_zero ),
                            .D(\select:ones ), .X(\select:address ));
  sg13g2_nor2b_1 decode    (.A(\u_control_registers.access_state[1] ), .B_N(\u_control_registers.access_state[0] ),
                            .Y(\select:decode ));
  sg13g2_nor2b_1 read      (.A(\u_control_registers.write_q ), .B_N(\select:decode ), .Y(\select:read ));
  sg13g2_and2_1  select    (.A(\select:address ), .B(\select:read ), .X(\select:hit ));
  sg13g2_buf_2   fanout_0  (.A(\select:hit ), .X(\select:drive_0 ));
  sg13g2_buf_2   fanout_1  (.A(\select:hit ), .X(\select:drive_1 ));

  // Read data and error
  sg13g2_nor2b_1 error     (.A(\select:hit ), .B_N(\old_d:u_control_registers.link_error ),
                            .Y(\new_d:u_control_registers.link_error ));
  sg13g2_a21o_1  data_0    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[0] ),
                            .B1(\old_d:u_control_registers.link_rdata[0] ), .X(\new_d:u_control_registers.link_rdata[0] ));
  sg13g2_a21o_1  data_1    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[1] ),
                            .B1(\old_d:u_control_registers.link_rdata[1] ), .X(\new_d:u_control_registers.link_rdata[1] ));
  sg13g2_a21o_1  data_2    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[2] ),
                            .B1(\old_d:u_control_registers.link_rdata[2] ), .X(\new_d:u_control_registers.link_rdata[2] ));
  sg13g2_a21o_1  data_3    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[3] ),
                            .B1(\old_d:u_control_registers.link_rdata[3] ), .X(\new_d:u_control_registers.link_rdata[3] ));
  sg13g2_a21o_1  data_4    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[4] ),
                            .B1(\old_d:u_control_registers.link_rdata[4] ), .X(\new_d:u_control_registers.link_rdata[4] ));
  sg13g2_a21o_1  data_5    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[5] ),
                            .B1(\old_d:u_control_registers.link_rdata[5] ), .X(\new_d:u_control_registers.link_rdata[5] ));
  sg13g2_a21o_1  data_6    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[6] ),
                            .B1(\old_d:u_control_registers.link_rdata[6] ), .X(\new_d:u_control_registers.link_rdata[6] ));
  sg13g2_a21o_1  data_7    (.A1(\select:drive_0 ), .A2(\u_control_registers.dropped_count[7] ),
                            .B1(\old_d:u_control_registers.link_rdata[7] ), .X(\new_d:u_control_registers.link_rdata[7] ));
  sg13g2_a21o_1  data_8    (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[8] ),
                            .B1(\old_d:u_control_registers.link_rdata[8] ), .X(\new_d:u_control_registers.link_rdata[8] ));
  sg13g2_a21o_1  data_9    (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[9] ),
                            .B1(\old_d:u_control_registers.link_rdata[9] ), .X(\new_d:u_control_registers.link_rdata[9] ));
  sg13g2_a21o_1  data_10   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[10] ),
                            .B1(\old_d:u_control_registers.link_rdata[10] ), .X(\new_d:u_control_registers.link_rdata[10] ));
  sg13g2_a21o_1  data_11   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[11] ),
                            .B1(\old_d:u_control_registers.link_rdata[11] ), .X(\new_d:u_control_registers.link_rdata[11] ));
  sg13g2_a21o_1  data_12   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[12] ),
                            .B1(\old_d:u_control_registers.link_rdata[12] ), .X(\new_d:u_control_registers.link_rdata[12] ));
  sg13g2_a21o_1  data_13   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[13] ),
                            .B1(\old_d:u_control_registers.link_rdata[13] ), .X(\new_d:u_control_registers.link_rdata[13] ));
  sg13g2_a21o_1  data_14   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[14] ),
                            .B1(\old_d:u_control_registers.link_rdata[14] ), .X(\new_d:u_control_registers.link_rdata[14] ));
  sg13g2_a21o_1  data_15   (.A1(\select:drive_1 ), .A2(\u_control_registers.dropped_count[15] ),
                            .B1(\old_d:u_control_registers.link_rdata[15] ), .X(\new_d:u_control_registers.link_rdata[15] ));

endmodule
