// Rotation counter taken as 0 where it exceeds ROT_LEN_M1, from spare cells.
module rotation_spares (
  input  [5:0] rotation_n,     // QN of the rotation counter flops
  input  [5:0] length_n,       // QN of the ROT_LEN_M1 register flops
  output [5:0] rotation_used_n // to the loads of rotation_n
);
  wire r0, r1, r2, r3, r4, r5, l2, l4;
  wire gt0, g1, le1, p2, gt2, g3, le3, p4, gt4, g5, le5;

  // INPUT POLARITY
  INVx2_ASAP7_75t_R inv_r0 (.A(rotation_n[0]), .Y(r0));
  INVx2_ASAP7_75t_R inv_r1 (.A(rotation_n[1]), .Y(r1));
  INVx2_ASAP7_75t_R inv_r2 (.A(rotation_n[2]), .Y(r2));
  INVx2_ASAP7_75t_R inv_r3 (.A(rotation_n[3]), .Y(r3));
  INVx2_ASAP7_75t_R inv_r4 (.A(rotation_n[4]), .Y(r4));
  INVx2_ASAP7_75t_R inv_r5 (.A(rotation_n[5]), .Y(r5));
  INVx2_ASAP7_75t_R inv_l2 (.A(length_n[2]), .Y(l2));
  INVx2_ASAP7_75t_R inv_l4 (.A(length_n[4]), .Y(l4));

  // COMPARE CHAIN
  // Each stage is the majority of its bit pair and the stage below, with
  // the polarity alternating from stage to stage.
  AND2x2_ASAP7_75t_R and_gt0 (.A(r0), .B(length_n[0]), .Y(gt0));
  AND2x2_ASAP7_75t_R and_g1 (.A(r1), .B(length_n[1]), .Y(g1));
  OAI22xp5_ASAP7_75t_R oai_le1 (.A1(r1), .A2(length_n[1]), .B1(g1), .B2(gt0), .Y(le1));
  OR2x2_ASAP7_75t_R or_p2 (.A(rotation_n[2]), .B(l2), .Y(p2));
  AOI22xp5_ASAP7_75t_R aoi_gt2 (.A1(rotation_n[2]), .A2(l2), .B1(p2), .B2(le1), .Y(gt2));
  AND2x2_ASAP7_75t_R and_g3 (.A(r3), .B(length_n[3]), .Y(g3));
  OAI22xp5_ASAP7_75t_R oai_le3 (.A1(r3), .A2(length_n[3]), .B1(g3), .B2(gt2), .Y(le3));
  OR2x2_ASAP7_75t_R or_p4 (.A(rotation_n[4]), .B(l4), .Y(p4));
  AOI22xp5_ASAP7_75t_R aoi_gt4 (.A1(rotation_n[4]), .A2(l4), .B1(p4), .B2(le3), .Y(gt4));
  AND2x2_ASAP7_75t_R and_g5 (.A(r5), .B(length_n[5]), .Y(g5));
  OAI22xp5_ASAP7_75t_R oai_le5 (.A1(r5), .A2(length_n[5]), .B1(g5), .B2(gt4), .Y(le5));

  // GATING
  NAND2xp5_ASAP7_75t_R nand_u0 (.A(r0), .B(le5), .Y(rotation_used_n[0]));
  NAND2xp5_ASAP7_75t_R nand_u1 (.A(r1), .B(le5), .Y(rotation_used_n[1]));
  NAND2xp5_ASAP7_75t_R nand_u2 (.A(r2), .B(le5), .Y(rotation_used_n[2]));
  NAND2xp5_ASAP7_75t_R nand_u3 (.A(r3), .B(le5), .Y(rotation_used_n[3]));
  NAND2xp5_ASAP7_75t_R nand_u4 (.A(r4), .B(le5), .Y(rotation_used_n[4]));
  NAND2xp5_ASAP7_75t_R nand_u5 (.A(r5), .B(le5), .Y(rotation_used_n[5]));
endmodule
