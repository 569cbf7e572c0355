810ed970f97d90e8cafafdcebc65751ef0aba019674fa719f09969006ba96d21  release 1.4 final database (runs 026 to 028), build/eco2/flow/7_final.odb
