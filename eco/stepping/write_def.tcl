# Patched DEF

read_db $::env(PATCH_ODB)
write_def $::env(PATCH_DEF)
puts "patch: wrote $::env(PATCH_DEF)"
