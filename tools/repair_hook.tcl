# the layout tool's repairs fold a lone input buffer into its load unless told to keep port
# buffers, and the setting stays in the database for the later stages
set_opt_config -keep_port_buffers 1
