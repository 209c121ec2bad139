`verilator_config

// the partition's model is built once for its four copies at the top
no_inline -module "pimc_branch"

lint_off -rule UNOPTFLAT
lint_off -rule MULTIDRIVEN
lint_off -rule PINMISSING
lint_off -rule LATCH
