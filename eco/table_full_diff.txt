# Release 1.3 against release 1.2: names whose logic must differ, and nothing else

# Table-full flag in bit 43 of the marker word
u_trk_out.markers_full[0]
u_trk_out.markers_full[1]
u_trk_out.markers_full[2]
u_trk_out.markers_full[3]
u_trk_out.trk_data[43]
u_trk_out.skid_data[43]

# Identification register read as 0x43534C32
ahb_hrdata[0]
ahb_hrdata[1]
