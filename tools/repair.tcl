# laypnr estimates from setRC.tcl's layer values unless extraction rules are
# named. At the top those values read the clock tree slow at FF, its own
# registers 22 ps and the codebook's clock pin 9 ps later than sign-off's
# extraction, so that hold from a partition into the top read some 15 ps short
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
