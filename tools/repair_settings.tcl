# Every port keeps a buffer of its own through setup repair, which would
# otherwise take out an input's lone repeater where that gains time (the
# slice's scan inputs lost theirs under the rebudget). The setting is stored
# in the database and holds for the later stages.
set_opt_config -keep_port_buffers 1
