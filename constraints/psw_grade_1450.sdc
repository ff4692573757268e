# ============================================================================
# psw_grade_1450.sdc  Selects the 1.45 GHz speed grade
# ============================================================================
# Read ahead of psw_func.sdc, which holds the period of each grade.
set psw_grade 1450
