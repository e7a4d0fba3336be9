# ----------------------------------------------------------------------------
# trace.ys  Word-level miter for replaying a counterexample
# ----------------------------------------------------------------------------

# Copies and the miter top
read_json gold.json
read_json gate.json
read_verilog -formal top.sv
prep -top proof_top
hierarchy -smtcheck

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
setundef -undriven -anyseq
opt -fast
delete */t:$print
flatten
setundef -undriven -anyseq
opt_clean
write_smt2 -wires trace.smt2
