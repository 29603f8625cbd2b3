f421eb6e70826719724054604ad60400f941eb182d6c1089e60ebd8aaa23b13a  build/final/peppermint_rx.v
