# Router hooks: commands of the router's own, which the stage scripts in flow/ call by name

# Estimates foretell the extraction from the kit's rules, in place of the
# platform's wire values, so that the tree is balanced and repair judged on the
# wire delays that sign-off will extract.
proc hook_estimates {} {
  global platform
  set_extraction_rules_file -flow $platform/rcx_patterns.rules
}
