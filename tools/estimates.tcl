# laypnr's wire estimates follow the platform's extraction rules once they are
# named; with the layer values alone they put about twice the extracted
# capacitance on short nets
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
