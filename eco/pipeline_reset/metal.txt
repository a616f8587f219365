# Pipeline-reset acknowledge in metal, on release 1.5's final database
#
# Entries as in the saturating counters' fix list: gate NAME CELL PIN=NET
# takes one spare of type CELL, move INSTANCE PIN NET takes a released pin
# onto another net. The net names are release 1.5's.
#
# One spare scan flop becomes pipe_ack_reg. It samples the synchronised
# request (u_core.pipe_ack, the output of u_pipe_req_sync's second stage) on
# the same leaf of the pix_clk tree and the same reset net as that stage, so
# it rises on the edge that clears the input FIFO's write pointer. The
# acknowledge's released path into core_clk starts at a hold delay cell
# (hold19446) in front of u_pipe_ack_sync's first stage, and that cell's
# input moves onto the new flop's output.
gate pipe_ack sdfrbp_1 D=u_core.pipe_ack CLK=clknet_4_11__leaf_u_core.pix_domain_clk_regs RESET_B=net13254 SCE=net17905 SCD=u_core.pipe_ack Q=u_core.u_pixel_capture.pipe_ack_reg
move hold19446 A u_core.u_pixel_capture.pipe_ack_reg

# The new flop joins chain 3 between u_pipe_req_sync's two stages, which
# shift on the same leaf net.
move u_core.u_pixel_capture.u_pipe_req_sync.stage1_reg$_DFF_PN0_ SCD u_core.u_pixel_capture.pipe_ack_reg

# Chain 3 now holds 1,227 flops against 1,225 in chains 0 and 2. One
# core-domain flop of the scale enable, score_enable[2], which stands about
# 60 um from both its chain-3 neighbours, moves into chain 2 between two
# flops beside it: its successor in chain 3 takes its scan input, it takes
# gaussian[17]'s output in chain 2, and gaussian[17]'s successor takes its
# output. Both links that change are direct, with no hold cell on them.
move u_core.u_noise_normalizer.score_enable[3]$_DFFE_PN1P_ SCD net17091
move u_core.u_noise_normalizer.score_enable[2]$_DFFE_PN1P_ SCD u_core.u_gaussian_bank.g_row[3].u_binomial_row.gaussian[17]
move u_core.u_noise_normalizer.excess[24]$_DFF_PN0_ SCD eco_net_13
