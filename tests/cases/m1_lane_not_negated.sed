# Leave lane 2 of det_ext unnegated in the metal-only ECO's RTL
s/^\( *assign det_ext\[6\*e +: 6\] = \)-det_ext_registered;$/\1e == 2 ? det_ext_registered : -det_ext_registered;/
