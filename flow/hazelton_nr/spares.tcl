# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell groups and kinds
# ----------------------------------------------------------------------------

# Group centres in um (specification, section 15). The band and the
# channels between the macro rows get a regular grid. The configuration,
# control, output and detail-row logic get more: at the coring registers,
# the settings gate and the configuration tables, at the control and
# output registers, and at the coarse-correction compare.
set spare_groups {
    {01    16.0   56.0 band}
    {02    43.6   56.0 band}
    {03    71.2   56.0 band}
    {04    98.8   56.0 band}
    {05   126.4   56.0 band}
    {06   154.0   56.0 band}
    {07   181.6   56.0 band}
    {08   209.2   56.0 band}
    {09    16.0   74.0 band}
    {10    43.6   74.0 band}
    {11    71.2   74.0 band}
    {12    98.8   74.0 band}
    {13   126.4   74.0 band}
    {14   154.0   74.0 band}
    {15   181.6   74.0 band}
    {16   209.2   74.0 band}
    {17    16.0   92.0 band}
    {18    43.6   92.0 band}
    {19    71.2   92.0 band}
    {20    98.8   92.0 band}
    {21   126.4   92.0 band}
    {22   154.0   92.0 band}
    {23   181.6   92.0 band}
    {24   209.2   92.0 band}
    {25    12.3   14.0 south}
    {26    32.6   14.0 south}
    {27    71.3   14.0 south}
    {28   111.9   14.0 south}
    {29   152.5   14.0 south}
    {30   191.3   14.0 south}
    {31   211.6   14.0 south}
    {32    12.3   34.0 south}
    {33    32.6   34.0 south}
    {34    71.3   34.0 south}
    {35   111.9   34.0 south}
    {36   152.5   34.0 south}
    {37   191.3   34.0 south}
    {38   211.6   34.0 south}
    {39    30.8  115.0 north}
    {40    71.3  115.0 north}
    {41   111.9  115.0 north}
    {42   152.5  115.0 north}
    {43   193.1  115.0 north}
    {44    30.8  137.0 north}
    {45    71.3  137.0 north}
    {46   111.9  137.0 north}
    {47   152.5  137.0 north}
    {48   193.1  137.0 north}
    {49   193.0   84.0 config}
    {50   114.0   82.0 config}
    {51    32.0   80.0 control}
    {52    50.0   80.0 control}
    {53    66.0   93.0 output}
    {54    78.0   93.0 output}
    {55   182.0   99.0 detail}
    {56   194.0   99.0 detail}
    {57   205.0   36.0 config}
}

# Cells of every group, all inputs tied low through the group's tie cells
set spare_kinds {
    {inv    INVx2_ASAP7_75t_R    2}
    {buf    BUFx2_ASAP7_75t_R    2}
    {bufx4  BUFx4f_ASAP7_75t_R   1}
    {nand2  NAND2x1_ASAP7_75t_R  2}
    {nor2   NOR2x1_ASAP7_75t_R   2}
    {nand3  NAND3x1_ASAP7_75t_R  1}
    {nor3   NOR3x1_ASAP7_75t_R   1}
    {aoi21  AOI21x1_ASAP7_75t_R  1}
    {oai21  OAI21x1_ASAP7_75t_R  1}
    {aoi22  AOI22x1_ASAP7_75t_R  1}
    {oai22  OAI22x1_ASAP7_75t_R  1}
    {xor2   XOR2x2_ASAP7_75t_R   1}
    {xnor2  XNOR2x2_ASAP7_75t_R  1}
    {ao22   AO22x1_ASAP7_75t_R   1}
    {sdfh   SDFHx1_ASAP7_75t_R   2}
    {tielo  TIELOx1_ASAP7_75t_R  3}
}

# One clock gate in every third group
set spare_gate       {icg ICGx2_ASAP7_75t_L 1}
set spare_gate_every 3
