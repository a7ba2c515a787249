# GLOBAL ROUTE
export MVF_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/mvf_fitter_shift.sdc
export MVF_CAPTURE_SDC_FILE = $(PROJECT_DIR)/constraints/mvf_fitter_capture.sdc
