# Synthesis of trg_top for the LFE5U-85F
# Environment: RTL_LISTS (file lists in compile order), CELL_STUBS (blackbox
# declarations from syn/cells_stub.py), SYNTH_OUT (output folder)
yosys -import

set lists $::env(RTL_LISTS)
set out $::env(SYNTH_OUT)

# read_slang needs the ports and parameters of the hard cells before it
# elaborates, and takes them from the blackbox declarations.
set args [list $::env(CELL_STUBS)]
foreach list $lists { lappend args -f $list }
# Table initialisers loop over whole EBR contents (4096 entries), past the
# default unroll limit.
read_slang {*}$args --top trg_top --unroll-limit=100000

hierarchy -check -top trg_top

# A pin register (syn_useioff) packs into its I/O cell only if it drives that
# pin alone. Registers of several pins that carry one value (the SRAM's byte
# writes, its data output enables) would otherwise be merged into one.
setattr -set keep 1 w:* a:syn_useioff=1 %i %ci1 c:* %i

# Every unit's copy of its domain reset (a one-stage reset_sync) must stay a
# flip-flop of its own. Copies of one reset have the same inputs, and
# opt_merge would fold them back into one flip-flop that drives the die. The
# synth target compares the register bits here with the flip-flops of
# reset_sync after synthesis, once the synchronizers of unused domain resets
# are removed.
opt_clean
tee -q -o $out/reset_bits.txt dump w:*.reset_stage
setattr -set keep 1 w:*.reset_stage %ci1 c:* %i

# The same for the copies of a register with a wide fan-out (reg_copy), which
# split that fan-out between them.
tee -q -o $out/copy_bits.txt dump w:*.copy_stage
setattr -set keep 1 w:*.copy_stage %ci1 c:* %i

# synth_ecp5 runs synth_lattice, which always maps with abc9, so -abc9 is not
# given (it is accepted and changes nothing).
synth_ecp5 -nowidelut -top trg_top -json $out/trg_top.json

tee -o $out/stat.txt stat
tee -q -o $out/reset_kept.txt select -count t:TRELLIS_FF a:src=*reset_sync.sv* %i
tee -q -o $out/copy_kept.txt select -count t:TRELLIS_FF a:src=*reg_copy.sv* %i
check -assert
