# A cell takes the spare nearest to the instance that its comment names; a
# comment that names a spare takes that spare. Each comment names its spare,
# and says which cell it lies nearest where that chose it.

# backlog event: count[2] and dop_tvalid, low while five records wait
cell sg13g2_nand2_1 backlog_nand A=u_ramp.u_dop_fifo.count[2] B=net7703 Y=eco_metal_backlog_n  # near spare_45_nand2_2 (the spare nearest u_ramp.u_dop_fifo.dop_tvalid$_DFF_PP0_)

# irq_status[6]: held unless a clear of bit 6 is written (_06726_ low), set by the event
cell sg13g2_o21ai_1 status_hold A1=_06726_ A2=net8228 B1=u_regs.irq_status[6] Y=eco_metal_status_hold_n  # near spare_30_o21ai_1 (the spare nearest u_regs.irq_status[5]$_DFF_PP0_)
cell sg13g2_nand2_1 status_set A=eco_metal_status_hold_n B=eco_metal_backlog_n Y=eco_metal_status_d  # near spare_30_nand2_2 (the spare nearest u_regs.irq_status[5]$_DFF_PP0_)
cell sg13g2_sdfrbpq_1 irq_status_6 CLK=clknet_leaf_14_clk_trunk D=eco_metal_status_d RESET_B=net12359 SCD=u_regs.center_table[12][0] SCE=net16240 Q=u_regs.irq_status[6]  # near spare_30_sdfrbpq_2 (the spare nearest u_regs.irq_status[5]$_DFF_PP0_)
scan irq_status_6 after u_regs.center_table[12][0]$_DFFE_PP0P_
move u_regs.center_table[12][3]$_DFFE_PP0P_/SCD u_regs.irq_status[6]

# irq_enable[6]: loads cap_wdata[6] (net8222) on the IRQ_ENABLE write decode
cell sg13g2_mux2_1 enable_load A0=u_regs.irq_enable[6] A1=net8222 S=_06744_ X=eco_metal_enable_d  # near spare_30_mux2_1 (the spare nearest u_regs.irq_enable[4]$_DFFE_PP0P_)
cell sg13g2_sdfrbpq_1 irq_enable_6 CLK=clknet_leaf_54__00470_ D=eco_metal_enable_d RESET_B=net12587 SCD=u_regs.xrdata[8] SCE=scan_en_3_0 Q=u_regs.irq_enable[6]  # near spare_34_sdfrbpq_2 (the spare nearest u_regs.irq_enable[4]$_DFFE_PP0P_)
scan irq_enable_6 after u_regs.xrdata[8]$_DFFE_PP0P_
move u_regs.xrdata[4]$_DFFE_PP0P_/SCD u_regs.irq_enable[6]

# irq: bits 4 and 5 (_26839_, active low) joined by bit 6 at pin C of _59406_
cell sg13g2_inv_1 irq_low A=_26839_ Y=eco_metal_irq_high  # near spare_30_inv_1 (the spare nearest _59406_)
cell sg13g2_a21oi_1 irq_term A1=u_regs.irq_status[6] A2=u_regs.irq_enable[6] B1=eco_metal_irq_high Y=eco_metal_irq_c  # near spare_34_a21oi_1 (the spare nearest _59406_)
move _59406_/C eco_metal_irq_c

# read bit 6: IRQ_STATUS (_05257_) and IRQ_ENABLE (_05253_) at pin D of _38508_
# read_join and read_enable sit together in cluster 30, nearest _37819_, the
# weak driver of _05253_: beside _38508_ the branch took that net's slew over
# its limit, and with the two terms in clusters 525 um apart the read path
# missed setup. read_status takes cluster 34, the other cluster within about
# 220 um of _37823_, the weak driver of _05257_. With the two read terms and
# irq_term in cluster 34 instead, the router left shorts between the patch's
# nets beside the two NOR3 drivers (runs/metal_3.rst).
cell sg13g2_nand2_1 read_status A=u_regs.irq_status[6] B=_05257_ Y=eco_metal_read_status_n  # near spare_34_nand2_1
cell sg13g2_nand2_1 read_join A=_05941_ B=eco_metal_read_status_n Y=eco_metal_read_join  # near spare_30_nand2_1
cell sg13g2_a21oi_1 read_enable A1=u_regs.irq_enable[6] A2=_05253_ B1=eco_metal_read_join Y=eco_metal_read_d  # near spare_30_a21oi_1
move _38508_/D eco_metal_read_d

# ID bit 0 off: CTRL[0] alone keeps pin B1 of _37454_ (_03958_ in place of _03942_)
move _37454_/B1 _03958_

# ID bit 1 on: the ID read decode (_05116_, active low) at pin C of _37724_
cell sg13g2_nand2_1 id_join A=_05153_ B=_05116_ Y=eco_metal_id_n  # near spare_34_nand2_2 (the spare nearest _37724_)
cell sg13g2_inv_1 id_term A=eco_metal_id_n Y=eco_metal_id_c  # near spare_31_inv_1 (the spare nearest _37724_)
move _37724_/C eco_metal_id_c
