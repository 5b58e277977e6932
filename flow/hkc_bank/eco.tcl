# hkc_bank ECO edits

# No ECO has been asked for. Edits to the routed database go here, one step
# each, so that make can replay them on a rebuilt database.
