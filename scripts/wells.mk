# Bank well spacing

# Run the kit's wells rules on flat windows around the back-to-back cell banks of GDS
BANK_WELLS_GDS ?= $(RESULTS)/6_final.gds
BANK_WELLS_WORK ?= $(CURDIR)/build/bank_wells

.PHONY: bank-wells bank-wells-self-test

# Check the block's back-to-back pairs
bank-wells:
	$(PYTHON_EXE) scripts/check_bank_wells.py --gds $(BANK_WELLS_GDS) --work $(BANK_WELLS_WORK) --jobs 3

# Show a clean kit pair passing and a pair without taps failing
bank-wells-self-test:
	$(PYTHON_EXE) scripts/check_bank_wells.py --self-test --work $(BANK_WELLS_WORK) --jobs 3
