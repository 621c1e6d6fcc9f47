# Miter of the RTL unit and its mutant, filled in by scripts/mutant_proof

# both copies, the assumptions in the original alone
read_slang @GOLDEN_FILES@ --top @TOP@ --no-implicit-memories
rename @TOP@ golden
read_slang @MUTANT_FILES@ --top @TOP@ --no-implicit-memories
rename @TOP@ mutant
proc

# The RTL's own assertions check the unit's inputs, which are free here.
chformal -assert -remove

# registers compared every cycle, the slot states through their classes alone
opt_clean
expose -dff -shared golden/w:* mutant/w:* %u */w:@STATE@ */w:*enable_latched %u %d
expose -shared @CLASSES@
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter

# A read past the end of an array gives x in the RTL. Both copies read it as 0, so that a pointer
# value that no run reaches gives no difference.
techmap -map +/techmap.v t:$shiftx
setundef -zero

# Clock gates become enables, and twin registers of the two copies merge where their inputs are equal
opt_expr
opt_clean
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe %u %u %u %u %u %u w:in_clk %co1:+[CLK] %d
zinit -all
opt -keepdc

# One global clock. With the clock held low, each gate's latch passes its enable, which is the value
# the gated flops see at the edge.
formalff -clk2ff
delete -port miter/in_clk
connect -set in_clk 1'0
setattr -unset replaced_by_gclk w:in_clk
opt -keepdc
select -assert-none t:$dlatch t:$adlatch %u
tee -o miter_stat.txt stat
write_rtlil miter.il
