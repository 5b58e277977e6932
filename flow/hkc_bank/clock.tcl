# hkc_bank clock tree

# The bank is taken through placement with ideal clocks. The clock tree stage
# sources this file for the bank's tree settings.
