# Arete-DM stage output

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
puts "Saved $::env(FLOW_OUTPUT)"
