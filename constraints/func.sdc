# Functional mode
set mode func
source constraints/fulmar_mudl.sdc
