# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps come every 10.8 um. At 21.6 um, one VDD strap passed each elastic buffer register file, 1 um west of
# it, and the M6 straps from it to the file's M5 stripes gave most of the 26.5 mV read at the file on r09 (limit 21 mV);
# with straps at this pitch and the file's stripes below, the same database with its grid rebuilt read 18.9 mV.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
# M8 carries the west third of the core to the first VDD bump column, 50 um in: at one pair of straps every 10.8 um
# that run dropped 15 mV of the 22 mV read there (r06 sign-off). The deck caps M8 at 2 um wide and wants 1 um
# between wide straps, so the pairs come at half the pitch instead.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6, V7 and V8 at the deck's spacing, which the default via arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS

# The client banks are the densest load, so their M5 stripes are at half the core pitch. The core M6 straps run on
# over them.
define_pdn_grid -name client_banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_stripe -grid client_banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid client_banks -layers {M4 M5}
add_pdn_connect -grid client_banks -layers {M5 M6}

# The elastic buffer register files are 6 um wide, so the core M5 pitch left one via to their M4 rails and 25 mV of
# drop at the pins (r06 sign-off). They take M5 stripes of their own at half the client bank pitch, which took 1.4 mV
# off the 26.5 mV that r09 read there (its database with the grid rebuilt).
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name deskew_macros -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid deskew_macros -layers {M4 M5}
