# The tools' folder may hold them
proc layout_step {} { frob_layout -frob_option 1 }
