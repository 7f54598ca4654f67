# laypnr's estimates foretell extraction once it has the kit's rules. Without them the top's
# clock trunks read some 100 ps slower at global route than once extracted.
set_extraction_rules_file $platform/rcx_patterns.rules
