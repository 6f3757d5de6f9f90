# four-state simulation of netlists with the kit's cell models, cell timing off;
# the checks fill in {top} and {files}
XSIM_THREADS ?= $(if $(THREADS),$(THREADS),4)
XSIM_COMMAND = poppy sim -nospecify --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --top {top} -f {files}

# Flat timing and the clock checks run in OpenSTA, because laypnr's
# read_spef -path finds no instance whose name holds brackets, such as
# lane[0].u_lane (STA-0276), though get_cells finds it.
CHECKS_TIMER = sta -no_splash -exit
