# ----------------------------------------------------------------------
# patch_synth.ys  Gate mapping of the stale-tag logic patch
# ----------------------------------------------------------------------

read_liberty -lib {seq}
{gate_reads}
read_slang --top ecs_eco_patch {source}
synth -top ecs_eco_patch -flatten -noabc
dfflibmap -liberty {seq} -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use SDF* -dont_use ICG*
abc -D 1000 {gates} -dont_use *x1p* -dont_use *xp* -dont_use ICG* -dont_use SDF*
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o {stat} stat {liberties}
write_verilog -noattr -noexpr {netlist}
