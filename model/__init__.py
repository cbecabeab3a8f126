# Adrift-DEMAP reference model
