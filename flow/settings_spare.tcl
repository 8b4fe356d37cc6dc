# Flow settings of the spare-cell base

# The level is release 1.3 laid out anew with spare islands, so every
# setting is release 1.3's but for those below.
source [file dirname [info script]]/settings_lp.tcl

# Spare islands
# A grid of 8 x 5 islands over the core, one at the centre of each cell of
# the grid, puts every placement site within 25 um (Manhattan) of an island
# and no island on a bank or its halo (specification, section Spare cells).
set spare_grid {8 5}
set spare_reach 25.0

# Every island holds the same cells, in three rows around its centre. Each
# entry is the instance's suffix, its master and the tie of its inputs.
set spare_rows {
  {
    flop0 SDFHx1_ASAP7_75t_L low
    inv0 INVx2_ASAP7_75t_L low
    buf0 BUFx2_ASAP7_75t_L low
    nand0 NAND2x1_ASAP7_75t_L high
    nor0 NOR2x1_ASAP7_75t_L low
  }
  {
    flop1 SDFHx1_ASAP7_75t_L low
    inv1 INVx2_ASAP7_75t_L low
    buf1 BUFx2_ASAP7_75t_L low
    nand1 NAND2x1_ASAP7_75t_L high
    nor1 NOR2x1_ASAP7_75t_L low
  }
  {
    aoi22 AOI22x1_ASAP7_75t_L high
    oai22 OAI22x1_ASAP7_75t_L low
    xor XOR2x2_ASAP7_75t_L low
    hold HB1xp67_ASAP7_75t_L low
    tiehi TIEHIx1_ASAP7_75t_L -
    tielo TIELOx1_ASAP7_75t_L -
  }
}

# Keep the router off the spares' outputs on M2 until the base is routed,
# so that a fix in metal can reach every one of them
set spare_output_layer M2
