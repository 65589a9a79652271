# ============================================================
# ec_top.views.sdc   Top constraints for writing timing views
# ============================================================

# Functional constraints without the input drivers, which the model would
# count into every input arc.
set ::views_without_drivers 1
source constraints/ec_top.func.sdc
