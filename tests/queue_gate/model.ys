prep -top half_period
flatten
memory_map
opt -full
tee -q -o cutpoints.txt select -list w:u_check.u_queue.survivors
cutpoint w:u_check.u_queue.survivors
clk2fflogic
formalff -assume
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
zinit -all
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map model.aim model.aig
