# The model as its writer left it, with the resets as setup checks against their clocks, on which the view
# check must fail.
set lib $views/raw/cli_rsrp_[string tolower $corner].lib
