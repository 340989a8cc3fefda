# ----------------------------------------------------------------------------
# electrical_tight_slew.sdc : slew limit that the top cannot meet
# ----------------------------------------------------------------------------

# Most data nets settle slower than 20 ps, so the electrical report of the
# top must fail with this limit.
set_max_transition 20 [current_design]
