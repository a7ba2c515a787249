# The lockup latches exist only after stitching, so the SDC that synthesis
# wrote lacks their exceptions, and their crossing into clk_core would be
# repaired as a synchronous path. The committed SDC is read again here.
read_sdc $::env(MVF_SDC_FILE)
