# Release 2.1 on release 2.0's routed layout (DEF cf316ee8). Net names are
# those of that layout, and each edit first checks the pins it expects.

# Each bin's moving flag is MOTION_EN & (white | colour), formed as
# nand(nand(~white, ~colour), MOTION_EN), and feeds its select tree. The
# inverted white compare into that gate becomes ~white | full, which drops
# a white-only motion at full scale and keeps a moving colour pair's.

# bin 0: white compare _19357_ (inverted, inv_1), tree root _19359_
expect_pins _19357_ {remap18130/Y remap11708/A}
set full0 [spare_gate spare_059 or2 {{u_bin.even_full[0]} {u_bin.odd_full[0]}}]
set white0 [spare_gate spare_047 nor2 [list _19357_ $full0]]
set white0 [spare_gate spare_047 inv [list $white0]]
move_pin remap11708 A $white0

# bin 1: white compare net7770, tree roots _19811_ (selects) and _19816_
# (clipped), both fed by its inverter
expect_pins net7770 {rebuffer7770/Y rebuffer7771/A}
expect_pins net7771 {rebuffer7771/Y remap18896/A remap18898/A}
set empty1 [spare_gate spare_059 nor2 {{u_bin.even_full[1]} {u_bin.odd_full[1]}}]
set white1 [spare_gate spare_059 nand2 [list net7770 $empty1]]
move_pin remap18896 A $white1
move_pin remap18898 A $white1

# BUILD[15:12] from 1 to 2, as the patch finder gave the two read-data
# registers: bit 12 masked by the BUILD decode, bit 13 set by it
expect_pins net4819 {rebuffer4819/X {u_regs.prdata\[12\]$_DFF_PP0_/D}}
set bit12 [spare_gate spare_023 and2 {net4819 net3726}]
move_pin {u_regs.prdata\[12\]$_DFF_PP0_} D $bit12

expect_pins _02305_ {_23849_/X {u_regs.prdata\[13\]$_DFF_PP0_/D}}
set build13 [spare_gate spare_045 nor2 {_02251_ net3732}]
set bit13 [spare_gate spare_045 or2 [list _02305_ $build13]]
set bit13 [spare_gate spare_045 buf [list $bit13]]
move_pin {u_regs.prdata\[13\]$_DFF_PP0_} D $bit13

set eco_paths [list $white0 $white1 $bit12 $bit13]
