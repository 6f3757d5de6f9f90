# four-state simulation of netlists with the kit's cell models, cell timing off;
# the checks fill in {top} and {files}
XSIM_THREADS ?= $(if $(THREADS),$(THREADS),4)
XSIM_COMMAND = poppy sim -nospecify --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --top {top} -f {files}
