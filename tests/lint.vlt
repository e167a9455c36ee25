`verilator_config
// The macro and cell models are there only to resolve the instances
lint_off -file "tb/*"
lint_off -rule BLKSEQ -file "tb/*"
lint_off -rule LATCH -file "tb/*"
lint_off -rule UNDRIVEN -file "tb/*"
