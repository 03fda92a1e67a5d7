# Bad case of the option audit: an option that OpenROAD's extraction does not have
set rules rules.rules
extract_parasitics -ext_model_file $rules -frob_option
# A macro grid's options, known only in the form that -macro chooses: no finding
define_pdn_grid -macro -name grid -cells {CELL} -halo {1 1} -orient {R0} -grid_over_boundary
