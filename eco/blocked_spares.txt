# Spares that the revision leaves alone, each with the reason. The base's Metal2 wiring
# runs over their pins, and the router of the metal-only runs (r13e1 to r13e6) found no
# access to them on Metal2 and Metal3 without a short.
spare_bank0_a_2 output under net6158
spare_bank0_a_4 spacing to the neighbouring bank pin route
spare_bank0_b_0 output under net8889
spare_bank0_b_3 output under net8889
spare_bank3_a_3 output under net8888
spare_select_a_12 output under _11689_
spare_bank3_a_4 output under net8885 (r13e2)
spare_checker_0_19 output beside the tie net of spare_checker_0_0 (r13e2)
spare_checker_1_9 output under u_checker.difference[0] (r13e2)
spare_select_a_0_9 output beside the tie net of spare_select_a_0_16 (r13e3)
spare_select_b_1_8 output under net244 (r13e3)
spare_bank_address_2_9 output beside the tie net of spare_bank_address_2_11 (r13e3)
spare_bank0_a_3 output under net8324 (r13e3)
spare_select_a_0_8 output beside the tie net of spare_select_a_0_12 (r13e4)
spare_select_a_bank0_a_1_3 output under read_a[2] (r13e5)
spare_bank3_a_8 output under net8888 (r13e6)
