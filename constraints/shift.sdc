# Scan shift mode
set mode shift
source constraints/fulmar_mudl.sdc
