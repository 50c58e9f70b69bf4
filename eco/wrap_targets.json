{
 "rewrite_valid": "Q('u_rx.pin_valid') & Q('u_rx.ready_seen') & Q('u_rx.d_head') & Q('u_buffer.cfg_enable') & ~select([Q('u_rx.packet_open[%d]' % v) for v in range(8)], [Q('u_rx.d_vc[%d]' % i) for i in range(3)]) & ~select([ (Q('u_rx.occupancy[%d]'%(6*v+5)) & Q('u_rx.occupancy[%d]'%(6*v+4)) & ~Q('u_rx.occupancy[%d]'%(6*v+3)) & ~Q('u_rx.occupancy[%d]'%(6*v+2)) & ~Q('u_rx.occupancy[%d]'%(6*v+1)) & ~Q('u_rx.occupancy[%d]'%(6*v))) for v in range(8)], [Q('u_rx.d_vc[%d]' % i) for i in range(3)])",
 "raw_sent": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[0]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[1]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[2]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[3]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[4]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[5]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[6]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_lookahead.raw_q[7]'))",
 "out_next_0": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[0]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[0]'))",
 "out_next_1": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[1]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[1]'))",
 "out_next_2": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[2]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[2]'))",
 "out_next_3": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[3]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[3]'))",
 "out_next_4": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[4]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[4]'))",
 "out_next_5": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[5]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[5]'))",
 "out_next_6": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[6]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[6]'))",
 "out_next_7": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[7]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[7]'))",
 "out_next_8": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[8]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[8]'))",
 "out_next_9": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[9]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[9]'))",
 "out_next_10": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[10]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[10]'))",
 "out_next_11": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[11]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[11]'))",
 "out_next_13": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[13]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[13]'))",
 "out_next_14": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[14]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[14]'))",
 "out_next_15": "(Q('g_slice[0].u_slice.send_q[0]') & Q('g_slice[0].u_slice.g_vc[0].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[1]') & Q('g_slice[0].u_slice.g_vc[1].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[2]') & Q('g_slice[0].u_slice.g_vc[2].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[3]') & Q('g_slice[0].u_slice.g_vc[3].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[4]') & Q('g_slice[0].u_slice.g_vc[4].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[5]') & Q('g_slice[0].u_slice.g_vc[5].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[6]') & Q('g_slice[0].u_slice.g_vc[6].g_entry[0].data[15]')) | (Q('g_slice[0].u_slice.send_q[7]') & Q('g_slice[0].u_slice.g_vc[7].g_entry[0].data[15]'))"
}
