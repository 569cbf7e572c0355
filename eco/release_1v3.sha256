4b1a98bed600925695032d24f532c095564f7e3c02ca5587859c85e48ef80265  release 1.3 final database (runs 022 to 024), build/lp/flow/7_final.odb
