# Coverage of the RTL by every testbench run

.PHONY: check-coverage

# Lines and branches over all runs, with the exclusions in the sign-off configuration
check-coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,coverage --out build/signoff/coverage
