# ----------------------------------------------------------------------------
# miter.ys  Miter of the two prepared copies as AIGER
# ----------------------------------------------------------------------------

# Copies and the miter top
read_json gold.json
read_json gate.json
read_verilog -formal top.sv
prep -top proof_top
hierarchy -smtcheck
rename -witness

# One clock, asynchronous resets as seen at the clock edge
scc -select
simplemap
select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean

# Bit level
delete */t:$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map miter.aim miter.aig
