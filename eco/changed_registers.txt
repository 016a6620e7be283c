# Registers whose next state the stepping changes, by their names in the
# synthesized netlists
#
# C1: the packet state and the error pulse take the zero test of a
u_parser.state[0]$_DFFE_PP0P_
u_parser.state[1]$_DFFE_PP0P_
u_parser.cfg_error$_DFF_PP0_
#
# C2: q bits 5, 6 and 8 are stored inverted
u_parser.cfg_q[5]$_DFFE_PP0P_
u_parser.cfg_q[6]$_DFFE_PP0P_
u_parser.cfg_q[8]$_DFFE_PP0P_
#
# C2: the coefficient unit's copy of q reads those bits through inverters
u_coef.q_next[0]$_DFFE_PP_
u_coef.q_next[1]$_DFFE_PP_
u_coef.q_next[2]$_DFFE_PP_
u_coef.q_next[3]$_DFFE_PP_
u_coef.q_next[4]$_DFFE_PP_
u_coef.q_next[5]$_DFFE_PP_
u_coef.q_next[6]$_DFFE_PP_
u_coef.q_next[7]$_DFFE_PP_
u_coef.q_next[8]$_DFFE_PP_
u_coef.q_next[9]$_DFFE_PP_
u_coef.q_next[10]$_DFFE_PP_
u_coef.q_next[11]$_DFFE_PP_
u_coef.q_next[12]$_DFFE_PP_
u_coef.q_next[13]$_DFFE_PP_
u_coef.q_next[14]$_DFFE_PP_
u_coef.q_next[15]$_DFFE_PP_
u_coef.q_next[16]$_DFFE_PP_
u_coef.q_next[17]$_DFFE_PP_
u_coef.q_next[18]$_DFFE_PP_
u_coef.q_next[19]$_DFFE_PP_
u_coef.q_next[20]$_DFFE_PP_
u_coef.q_next[21]$_DFFE_PP_
u_coef.q_next[22]$_DFFE_PP_
u_coef.q_next[23]$_DFFE_PP_
u_coef.q_next[24]$_DFFE_PP_
u_coef.q_next[25]$_DFFE_PP_
u_coef.q_next[26]$_DFFE_PP_
u_coef.q_next[27]$_DFFE_PP_
u_coef.q_next[28]$_DFFE_PP_
u_coef.q_next[29]$_DFFE_PP_
u_coef.q_next[30]$_DFFE_PP_
u_coef.q_next[31]$_DFFE_PP_
u_coef.q_next[32]$_DFFE_PP_
u_coef.q_next[33]$_DFFE_PP_
u_coef.q_next[34]$_DFFE_PP_
u_coef.q_next[35]$_DFFE_PP_
u_coef.q_next[36]$_DFFE_PP_
u_coef.q_next[37]$_DFFE_PP_
u_coef.q_next[38]$_DFFE_PP_
u_coef.q_next[39]$_DFFE_PP_
