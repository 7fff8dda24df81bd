# Pack register keep

# Keep the pack registers of every macro
# Macros that share an address lie in both macro rows, and each one needs its
# own pack registers at its pins, so synthesis must not merge the copies.
select -set pack_registers t:$*dff* w:pack_valid w:pack_write w:pack_addr %u %u %ci1 %i
select -assert-min 3 @pack_registers
setattr -set keep 1 @pack_registers
