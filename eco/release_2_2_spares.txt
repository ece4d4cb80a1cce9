# Release 2.2 metal-only ECO on release 2.1's routed top: STATUS[17] ALIGN_LOST and ID 0x4C44_0102.
# One row a pin: instance, pin, net. new:NAME makes a net, and later rows name it plainly. Every other
# net must exist in release 2.1's final top. A spare pin that is not listed stays on its group's tie-low.
#
# Gate-level patch in release 2.1's names. A flop's QN carries the complement of its state.
#   K      net2001  core_rst_n & !clear_now (buffered _03558_)
#   IDLE   _03581_  K & count_step[2] == 0
#   ALIGN_LOST takes SE ? SI : D, so with SE = IDLE, SI = align_lost and D = K it holds while no loss
#   is counted and becomes K otherwise: 0 in reset or on a clear, else 1.
#   STATUS _03016_  !(read load & word_addr == STATUS)
#   ID     _03049_  !(read load & word_addr == ID)
#   bit 17  B of _07669_ (NAND2 into the read-data flop) takes _03046_ & (_03016_ | !align_lost),
#           as an AND-OR, the faster of the two spares that can; the detour to g04 makes this
#           read path the top's worst
#   bit 1   C of _07595_ takes _02972_ & _03049_, which adds the ID term to the read load of bit 1
#   bit 0   the read-data input before hold buffer hold2578 takes _02969_ & _03049_
#
# Every net that the patch touches is routed again, so none of them may have wire above M4 in the
# base: the leaf of count_step[2] (clknet_leaf_53_clk) and _02966_ have some on M5, and are not used.
# Group g04 is the one group near the read-data logic whose loss leaves every function flop within
# 30 um of a complete group (24.76 um); g16, the nearest, would leave 39.07 um.
#
# instance           pin  net

# ALIGN_LOST, on the nearest leaf of clk whose wire lies on M4 and below
spare_g04_flop_0     CLK  clknet_leaf_52_clk
spare_g04_flop_0     QN   new:eco_align_lost_n
spare_g04_inv_0      A    eco_align_lost_n
spare_g04_inv_0      Y    new:eco_align_lost
spare_g04_flop_0     SI   eco_align_lost
spare_g04_flop_0     SE   _03581_
spare_g04_flop_0     D    net2001

# STATUS[17] read data
spare_g04_ao22       A1   _03046_
spare_g04_ao22       A2   _03016_
spare_g04_ao22       B1   _03046_
spare_g04_ao22       B2   eco_align_lost_n
spare_g04_ao22       Y    new:eco_rdata17_terms
_07669_              B    eco_rdata17_terms

# ID bit 1 set
spare_g04_ao32       B1   _02972_
spare_g04_ao32       B2   _03049_
spare_g04_ao32       Y    new:eco_rdata1_term
_07595_              C    eco_rdata1_term

# ID bit 0 cleared
spare_g04_oa332      A1   _02969_
spare_g04_oa332      B1   _03049_
spare_g04_oa332      C1   _03049_
spare_g04_oa332      Y    new:eco_rdata0_next
hold2578             A    eco_rdata0_next
