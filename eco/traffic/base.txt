# Release 1.2's routed layout (run route-10), the start of the traffic ECO; written by make base-record
def_sha256 8fd0f6ba6d28c38bdc9ad8b92cc27298bd5d74f10b61fbd2ca63e9197753d01d
COMPONENTS 485340 ;
PINS 3053 ;
SPECIALNETS 2 ;
NETS 71080 ;
final         func  fast setup worst   204.8 WNS     0.0 TNS       0.0  hold worst    13.0 WNS     0.0 TNS       0.0
final         func  slow setup worst    19.2 WNS     0.0 TNS       0.0  hold worst    30.9 WNS     0.0 TNS       0.0
final         shift fast setup worst   518.3 WNS     0.0 TNS       0.0  hold worst    13.0 WNS     0.0 TNS       0.0
final         shift slow setup worst   143.0 WNS     0.0 TNS       0.0  hold worst    30.9 WNS     0.0 TNS       0.0
