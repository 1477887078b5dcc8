// ----------------------------------------------------------------------
// ccal_spare_island.v    Spare cells for metal-only changes
// ----------------------------------------------------------------------

// Every input is tied through the island's own tie cells and no output
// is read, so a metal change can connect one cell without touching
// another island. A set bit of USED leaves that cell out: a change's RTL
// patch sets it for each spare that the change wires into the design.
// Bits: 0-1 flops, 2-5 NAND2 (5 at the larger drive), 6-9 NOR2 (9
// larger), 10-11 inverters, 12-13 AOI22 (13 larger), 14-15 OAI22, 16
// XOR2, 17 XNOR2, 18 SLVT repair buffer, 19 hold delay cell.
module ccal_spare_island #(
  parameter [19:0] USED = 20'd0
) (
  input clk
);

  wire tie_high;
  wire tie_low;

  // ======================================================================
  // Ties
  // ======================================================================

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (tie_low)
  );

  // ======================================================================
  // Flops
  // ======================================================================

  // Clocked from the ungated tree, so that a flop taken into use is
  // already balanced; the scan step swaps both for scan flops and
  // stitches them into the chains.
  generate
    if (!USED[0]) begin : g_flop_0
      DFFHQNx1_ASAP7_75t_L u_flop_0 (
        .CLK (clk),
        .D   (tie_low),
        .QN  ()
      );
    end

    if (!USED[1]) begin : g_flop_1
      DFFHQNx1_ASAP7_75t_L u_flop_1 (
        .CLK (clk),
        .D   (tie_low),
        .QN  ()
      );
    end
  endgenerate

  // ======================================================================
  // NAND2 and NOR2
  // ======================================================================

  generate
    if (!USED[2]) begin : g_nand_0
      NAND2x1_ASAP7_75t_L u_nand_0 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
      );
    end

    if (!USED[3]) begin : g_nand_1
      NAND2x1_ASAP7_75t_L u_nand_1 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
      );
    end

    if (!USED[4]) begin : g_nand_2
      NAND2x1_ASAP7_75t_L u_nand_2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
      );
    end

    if (!USED[5]) begin : g_nand_3
      NAND2x2_ASAP7_75t_L u_nand_3 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
      );
    end

    if (!USED[6]) begin : g_nor_0
      NOR2x1_ASAP7_75t_L u_nor_0 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end

    if (!USED[7]) begin : g_nor_1
      NOR2x1_ASAP7_75t_L u_nor_1 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end

    if (!USED[8]) begin : g_nor_2
      NOR2x1_ASAP7_75t_L u_nor_2 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end

    if (!USED[9]) begin : g_nor_3
      NOR2x2_ASAP7_75t_L u_nor_3 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end
  endgenerate

  // ======================================================================
  // Inverters
  // ======================================================================

  generate
    if (!USED[10]) begin : g_inv_0
      INVx1_ASAP7_75t_L u_inv_0 (
        .A (tie_high),
        .Y ()
      );
    end

    if (!USED[11]) begin : g_inv_1
      INVx1_ASAP7_75t_L u_inv_1 (
        .A (tie_high),
        .Y ()
      );
    end
  endgenerate

  // ======================================================================
  // AOI22 and OAI22
  // ======================================================================

  generate
    if (!USED[12]) begin : g_aoi_0
      AOI22xp5_ASAP7_75t_L u_aoi_0 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
      );
    end

    if (!USED[13]) begin : g_aoi_1
      AOI22x1_ASAP7_75t_L u_aoi_1 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
      );
    end

    if (!USED[14]) begin : g_oai_0
      OAI22xp5_ASAP7_75t_L u_oai_0 (
        .A1 (tie_high),
        .A2 (tie_high),
        .B1 (tie_high),
        .B2 (tie_high),
        .Y  ()
      );
    end

    if (!USED[15]) begin : g_oai_1
      OAI22xp5_ASAP7_75t_L u_oai_1 (
        .A1 (tie_high),
        .A2 (tie_high),
        .B1 (tie_high),
        .B2 (tie_high),
        .Y  ()
      );
    end
  endgenerate

  // ======================================================================
  // XOR2 and XNOR2
  // ======================================================================

  generate
    if (!USED[16]) begin : g_xor
      XOR2x1_ASAP7_75t_L u_xor (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end

    if (!USED[17]) begin : g_xnor
      XNOR2x1_ASAP7_75t_L u_xnor (
        .A (tie_high),
        .B (tie_high),
        .Y ()
      );
    end
  endgenerate

  // ======================================================================
  // Buffers
  // ======================================================================

  generate
    if (!USED[18]) begin : g_repair
      BUFx4_ASAP7_75t_SL u_repair (
        .A (tie_high),
        .Y ()
      );
    end

    if (!USED[19]) begin : g_hold
      HB1xp67_ASAP7_75t_L u_hold (
        .A (tie_high),
        .Y ()
      );
    end
  endgenerate

endmodule
