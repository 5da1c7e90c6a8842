// ---------------------------------------------------------------------------
// sizes_read_port.v : DESC_DROPPED read port mapped by hand
// ---------------------------------------------------------------------------

module sizes_read_port;

  // Select: access in decode, a read, address 0x02C
  sg13g2_nor4_1  low_zero  (.A(\u_control_registers.address_q[0] ), .B(\u_control_registers.address_q[1] ),
                            .C(\u_control_registers.address_q[4] ), .D(\u_control_registers.address_q[6] ),
                            .Y(\select:low_zero ));
  sg13g2_nor4_1  mid_zero  (.A(\u_control_registers.address_q[7] ), .B(\u_control_registers.address_q[8] ),
                            .C(\u_control_registers.address_q[9] ), .D(\u_control_registers.address_q[10] ),
                            .Y(\select:mid_zero ));
  sg13g2_nor2b_1 high_two  (.A(\u_control_registers.address_q[11] ), .B_N(\u_control_registers.address_q[2] ),
                            .Y(\select:high_two ));
  sg13g2_and2_1  ones      (.A(\u_control_registers.address_q[3] ), .B(\u_control_registers.address_q[5] ),
                            .X(\select:ones ));
  sg13g2_and4_1  address   (.A(\select:low_zero ), .B(\select:mid_zero ), .C(\select:high_two ),
                            .D(\select:ones ), .X(\select:address ));
  sg13g2_nor2b_1 decode    (.A(\u_control_registers.access_state[1] ), .B_N(\u_control_registers.access_state[0] ),
                            .Y(\select:decode ));
  sg13g2_nor2b_1 read      (.A(\u_control_registers.write_q ), .B_N(\select:decode ), .Y(\select:read ));
  sg13g2_and2_1  select    (.A(\select:address ), .B(\select:read ), .X(\select:hit ));
  sg13g2_buf_2   fanout_0  (.A(\select:hit ), .X(\select:drive_0 ));
  sg13g2_buf_2   fanout_1  (.A(\select:hit ), .X(\select:drive_1 ));
  sg13g2_buf_2   fanout_2  (.A(\select:hit ), .X(\select:drive_2 ));
  sg13g2_buf_2   fanout_3  (.A(\select:hit ), .X(\select:drive_3 ));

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
  sg13g2_a21o_1  data_16   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[16] ),
                            .B1(\old_d:u_control_registers.link_rdata[16] ), .X(\new_d:u_control_registers.link_rdata[16] ));
  sg13g2_a21o_1  data_17   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[17] ),
                            .B1(\old_d:u_control_registers.link_rdata[17] ), .X(\new_d:u_control_registers.link_rdata[17] ));
  sg13g2_a21o_1  data_18   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[18] ),
                            .B1(\old_d:u_control_registers.link_rdata[18] ), .X(\new_d:u_control_registers.link_rdata[18] ));
  sg13g2_a21o_1  data_19   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[19] ),
                            .B1(\old_d:u_control_registers.link_rdata[19] ), .X(\new_d:u_control_registers.link_rdata[19] ));
  sg13g2_a21o_1  data_20   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[20] ),
                            .B1(\old_d:u_control_registers.link_rdata[20] ), .X(\new_d:u_control_registers.link_rdata[20] ));
  sg13g2_a21o_1  data_21   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[21] ),
                            .B1(\old_d:u_control_registers.link_rdata[21] ), .X(\new_d:u_control_registers.link_rdata[21] ));
  sg13g2_a21o_1  data_22   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[22] ),
                            .B1(\old_d:u_control_registers.link_rdata[22] ), .X(\new_d:u_control_registers.link_rdata[22] ));
  sg13g2_a21o_1  data_23   (.A1(\select:drive_2 ), .A2(\u_control_registers.dropped_count[23] ),
                            .B1(\old_d:u_control_registers.link_rdata[23] ), .X(\new_d:u_control_registers.link_rdata[23] ));
  sg13g2_a21o_1  data_24   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[24] ),
                            .B1(\old_d:u_control_registers.link_rdata[24] ), .X(\new_d:u_control_registers.link_rdata[24] ));
  sg13g2_a21o_1  data_25   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[25] ),
                            .B1(\old_d:u_control_registers.link_rdata[25] ), .X(\new_d:u_control_registers.link_rdata[25] ));
  sg13g2_a21o_1  data_26   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[26] ),
                            .B1(\old_d:u_control_registers.link_rdata[26] ), .X(\new_d:u_control_registers.link_rdata[26] ));
  sg13g2_a21o_1  data_27   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[27] ),
                            .B1(\old_d:u_control_registers.link_rdata[27] ), .X(\new_d:u_control_registers.link_rdata[27] ));
  sg13g2_a21o_1  data_28   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[28] ),
                            .B1(\old_d:u_control_registers.link_rdata[28] ), .X(\new_d:u_control_registers.link_rdata[28] ));
  sg13g2_a21o_1  data_29   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[29] ),
                            .B1(\old_d:u_control_registers.link_rdata[29] ), .X(\new_d:u_control_registers.link_rdata[29] ));
  sg13g2_a21o_1  data_30   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[30] ),
                            .B1(\old_d:u_control_registers.link_rdata[30] ), .X(\new_d:u_control_registers.link_rdata[30] ));
  sg13g2_a21o_1  data_31   (.A1(\select:drive_3 ), .A2(\u_control_registers.dropped_count[31] ),
                            .B1(\old_d:u_control_registers.link_rdata[31] ), .X(\new_d:u_control_registers.link_rdata[31] ));

endmodule
